#!/usr/bin/env python3
"""The scan shift simulation passes on the stitched netlist and fails on copies
with one chain link broken."""

import os
import re
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETLIST = os.environ["SCAN_NETLIST"]
SIM = os.environ["GATE_SIM"]
CELLS = os.environ["SIM_CELLS"].split()
OUT = os.environ["TEST_OUT"]

SCAN_CELL = re.compile(r"sky130_fd_sc_hd__s\w*df\w*\s+\S+\s*\((.*?)\);", re.S)


def pin_net(body, pin):
    return re.search(r"\.%s\(([^()]*)\)" % pin, body).group(1)


def run(netlist, name):
    command = [sys.executable, os.path.join(ROOT, "scripts", "scan_shift_sim.py"), "--sim", SIM,
               "--netlist", netlist, "--cells", *CELLS, "--out", os.path.join(OUT, name)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


class ScanShiftSim(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        os.makedirs(OUT, exist_ok=True)
        with open(NETLIST) as netlist:
            cls.text = netlist.read()
        cls.cells = list(SCAN_CELL.finditer(cls.text))
        cls.by_q = {pin_net(cell.group(1), "Q").strip(): cell for cell in cls.cells}

    def patched(self, cell, scan_data, name):
        body = cell.group(1)
        old = ".SCD(%s)" % pin_net(body, "SCD")
        path = os.path.join(OUT, name + ".v")
        with open(path, "w") as out:
            out.write(self.text[:cell.start(1)] + body.replace(old, ".SCD(%s)" % scan_data, 1)
                      + self.text[cell.end(1):])
        return path

    def test_stitched_passes(self):
        result = run(NETLIST, "stitched")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_link_to_own_output_fails(self):
        cell = self.cells[len(self.cells) // 2]
        result = run(self.patched(cell, pin_net(cell.group(1), "Q"), "own_output"), "own_output")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no known bit", result.stdout + result.stderr)

    # The flop takes the link of the flop ahead of it, which drops that flop
    # from its chain while the chain still shifts.
    def test_skipped_flop_fails(self):
        for cell in self.cells[len(self.cells) // 2:]:
            ahead = self.by_q.get(pin_net(cell.group(1), "SCD").strip())
            if ahead is not None:
                break
        result = run(self.patched(cell, pin_net(ahead.group(1), "SCD"), "skipped"), "skipped")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the netlist has %d" % len(self.cells), result.stdout)


if __name__ == "__main__":
    unittest.main(verbosity=2)
