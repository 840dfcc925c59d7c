#!/usr/bin/env python3
"""The floorplan check finds each fault patched into a copy of the placed DEF."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_DIR = os.environ.get("FLOW_DIR", "build/flow/base")
PLACED = os.path.join(ROOT, FLOW_DIR, "place", "smp_bank.def")


PENDING = os.path.join(ROOT, "signoff", "pending")


def run_check(def_file, pending=PENDING):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--def", def_file, "--pending", pending,
               "--config", os.path.join(ROOT, "flow", "config.mk"),
               "--netlist", os.path.join(ROOT, os.environ["SYNTH_NETLIST"]),
               "--lef", os.environ["SC_LEF"], os.environ["SRAM_LEF"]]
    return subprocess.run(command, capture_output=True, text=True)


class CheckFloorplan(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        with open(PLACED) as placed:
            cls.text = placed.read()
        cls.baseline = run_check(PLACED).stdout

    def patched(self, old, new, count=1):
        pattern = re.compile(old, re.M)
        self.assertTrue(pattern.search(self.text), f"no match for {old}")
        handle, path = tempfile.mkstemp(suffix=".def")
        with os.fdopen(handle, "w") as out:
            out.write(pattern.sub(new, self.text, count=count))
        self.addCleanup(os.remove, path)
        return path

    def assert_fails(self, path, message, pending=PENDING):
        self.assertNotIn(message, self.baseline)
        result = run_check(path, pending)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(message, result.stdout)

    def pending_file(self, text):
        handle, path = tempfile.mkstemp(suffix=".pending")
        with os.fdopen(handle, "w") as out:
            out.write(text)
        self.addCleanup(os.remove, path)
        return path

    def test_listed_utilization_miss_is_open(self):
        result = run_check(PLACED)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("OPEN: utilization", result.stdout)

    def test_unlisted_utilization_miss_fails(self):
        pending = self.pending_file("# nothing listed\nuart:mutants  a row of the sign-off command\n")
        self.assert_fails(PLACED, "FAIL: utilization", pending)

    def test_stale_row_fails(self):
        with open(PENDING) as rows:
            text = rows.read()
        pending = self.pending_file(text + "floorplan-aspect  the core is not 1.6:1\n")
        self.assert_fails(PLACED, "pending row floorplan-aspect is stale", pending)

    def test_wrong_macro_orientation(self):
        path = self.patched(r"(- u_ctx_ram1\S* sky130_sram\S+ \+ FIXED \( \S+ \S+ \)) FN", r"\1 N")
        self.assert_fails(path, "ctx_ram1")

    def test_frame_pin_on_north_edge(self):
        die_top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", self.text).group(1)
        path = self.patched(r"(?s)(- frame_valid .*?\+ (?:PLACED|FIXED) \( )(\S+) \S+ \)",
                            r"\g<1>500000 %s )" % die_top)
        self.assert_fails(path, "frame_valid is on the north edge")

    def test_narrow_west_channel(self):
        path = self.patched(r"(- u_ctx_ram0\S* sky130_sram\S+ \+ FIXED \( )\S+", r"\g<1>12000")
        self.assert_fails(path, "west edge channel")

    def test_plain_flop(self):
        path = self.patched(r"sky130_fd_sc_hd__sdfrtp_1 ", "sky130_fd_sc_hd__dfrtp_1 ")
        self.assert_fails(path, "flops without scan")

    def test_signal_pin_on_met5(self):
        path = self.patched(r"(?s)(- sym_valid .*?\+ LAYER )met\d", r"\1met5")
        self.assert_fails(path, "pin sym_valid is on met5")


if __name__ == "__main__":
    unittest.main()
