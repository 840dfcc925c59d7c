#!/usr/bin/env python3
"""The four-state run passes on the netlist and fails on a copy in which the
register of s_axi_bvalid has lost its reset."""

import os
import re
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETLIST = os.environ["XPROP_NETLIST"]
SIM = os.environ["GATE_SIM"]
CELLS = os.environ["SIM_CELLS"].split()
OUT = os.environ["TEST_OUT"]

CELL = re.compile(r"sky130_fd_sc_hd__\w+\s+\S+\s*\((.*?)\);", re.S)


def run(netlist, name):
    command = [sys.executable, os.path.join(ROOT, "scripts", "xprop_sim.py"), "--sim", SIM,
               "--design", netlist, "--cells", *CELLS, "--out", os.path.join(OUT, name)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


class XpropSim(unittest.TestCase):
    def test_netlist_passes(self):
        result = run(NETLIST, "netlist")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_register_without_reset_fails(self):
        os.makedirs(OUT, exist_ok=True)
        with open(NETLIST) as netlist:
            text = netlist.read()
        cell = next(cell for cell in CELL.finditer(text)
                    if re.search(r"\.Q\(\s*s_axi_bvalid\s*\)", cell.group(1)) and ".RESET_B(" in cell.group(1))
        body = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", cell.group(1))
        path = os.path.join(OUT, "no_reset.v")
        with open(path, "w") as out:
            out.write(text[:cell.start(1)] + body + text[cell.end(1):])
        result = run(path, "no_reset")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("bvalid x", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
