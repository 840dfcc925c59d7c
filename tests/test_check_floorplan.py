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
PLACED = os.path.join(ROOT, FLOW_DIR, "scan_stitch", "smp_bank.def")


PENDING = os.path.join(ROOT, "signoff", "pending")


def run_check(def_file, pending=PENDING):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--def", def_file, "--pending", pending,
               "--config", os.path.join(ROOT, "flow", "config.mk"),
               "--netlist", os.path.join(ROOT, os.environ["SYNTH_NETLIST"]),
               "--lef", os.environ["SC_LEF"], os.environ["SRAM_LEF"]]
    return subprocess.run(command, capture_output=True, text=True)


class Nets:
    """The NETS section of a DEF by pin, and the scan links seen from each scan output."""

    def __init__(self, text):
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        self.before, self.body, self.after = text[:start], text[start:end], text[end:]
        components = text[text.index("\nCOMPONENTS "):start]
        self.flops = set(re.findall(r"^\s*- (\S+) sky130_fd_sc_hd__s\w*df", components, re.M))
        self.latches = re.findall(r"^\s*- (\S+) sky130_fd_sc_hd__dlxtn_", components, re.M)
        self.net_of = {}
        self.pins = {}
        self.driver = {}
        for entry in re.split(r"\n\s*- ", self.body)[1:]:
            name = entry.split()[0]
            self.pins[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            for instance, pin in self.pins[name]:
                self.net_of[(instance, pin)] = name
                if pin in ("X", "Y", "Q") or instance == "PIN" and pin.startswith("scan_in"):
                    self.driver[name] = (instance, pin)

    def tail(self, chain, count):
        """The last flops of a chain in shift order, and the sink that the last one feeds."""
        flops = []
        sink = ("PIN", f"scan_out[{chain}]")
        end = None
        while len(flops) < count:
            instance, pin = self.driver[self.net_of[sink]]
            if instance in self.flops:
                flops.insert(0, instance)
                end = end or sink
                sink = (instance, "SCD")
            else:
                sink = (instance, "D" if instance in self.latches else "A")
        return flops, end

    def moved(self, moves):
        """The DEF text with each (instance, pin) moved onto another net, or off every net with None."""
        body = self.body
        for instance, pin, _ in moves:
            body = body.replace(f" ( {instance} {pin} )", "", 1)
        for instance, pin, net in moves:
            if net is not None:
                body = re.sub(r"^(\s*- %s) " % re.escape(net), lambda found: f"{found.group(1)} ( {instance} {pin} ) ",
                              body, count=1, flags=re.M)
        return self.before + body + self.after


class CheckFloorplan(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        with open(PLACED) as placed:
            cls.text = placed.read()
        cls.baseline = run_check(PLACED).stdout

    def patched(self, old, new, count=1):
        pattern = re.compile(old, re.M)
        self.assertTrue(pattern.search(self.text), f"no match for {old}")
        return self.written(pattern.sub(new, self.text, count=count))

    def written(self, text):
        handle, path = tempfile.mkstemp(suffix=".def")
        with os.fdopen(handle, "w") as out:
            out.write(text)
        self.addCleanup(os.remove, path)
        return path

    def assert_fails(self, path, message, pending=PENDING):
        self.assertNotIn(message, self.baseline)
        result = run_check(path, pending)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(message, result.stdout)
        return result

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

    def test_narrow_west_strip(self):
        path = self.patched(r"(- u_ctx_ram0\S* sky130_sram\S+ \+ FIXED \( )\S+", r"\g<1>6000")
        self.assert_fails(path, "west routing strip")

    def test_plain_flop(self):
        path = self.patched(r"sky130_fd_sc_hd__sdfrtp_1 ", "sky130_fd_sc_hd__dfrtp_1 ")
        self.assert_fails(path, "flops without scan")

    def test_signal_pin_on_met5(self):
        path = self.patched(r"(?s)(- sym_valid .*?\+ LAYER )met\d", r"\1met5")
        self.assert_fails(path, "pin sym_valid is on met5")

    # spare cells
    def test_spare_cluster_moved(self):
        # Every member of a cluster in the spine moves onto the first one.
        first = re.search(r"^\s*- spare_c00_tie \S+ .*?\+ (?:PLACED|FIRM|FIXED) \( (\S+) (\S+) \)", self.text, re.M)
        self.assertTrue(first, "no spare cluster c00 in the DEF")
        path = self.patched(r"^(\s*- spare_c13_\S+ \S+ .*?\+ (?:PLACED|FIRM|FIXED) \( )\S+ \S+ \)",
                            r"\g<1>%s %s )" % first.groups(), count=0)
        self.assert_fails(path, "from a whole spare kit")

    def test_spare_buffer_swapped(self):
        path = self.patched(r"^(\s*- spare_c13_buf_8_0) sky130_fd_sc_hd__buf_8 ", r"\1 sky130_fd_sc_hd__buf_2 ")
        self.assert_fails(path, "spare cluster spare_c13 lacks sky130_fd_sc_hd__buf_8")

    # scan chains
    def test_broken_scan_link(self):
        nets = Nets(self.text)
        (last,), _ = nets.tail(1, 1)
        path = self.written(nets.moved([(last, "SCD", None)]))
        self.assert_fails(path, f"scan chain 1 is open at {last} SCD")

    def test_skipped_scan_flop(self):
        nets = Nets(self.text)
        (skipped, last), _ = nets.tail(2, 2)
        path = self.written(nets.moved([(last, "SCD", nets.net_of[(skipped, "SCD")])]))
        self.assert_fails(path, f"scan flops on no chain: 1, first {skipped}")

    def test_unequal_scan_chains(self):
        # The last two flops of chain 1 move to the end of chain 2. One flop
        # would leave the lengths within one when chains 1 and 2 differ.
        nets = Nets(self.text)
        (first, last), sink = nets.tail(1, 2)
        (other_last,), other_sink = nets.tail(2, 1)
        path = self.written(nets.moved([
            (first, "SCD", nets.net_of[(other_last, "Q")]),
            (*sink, nets.net_of[(first, "SCD")]),
            (*other_sink, nets.net_of[(last, "Q")]),
        ]))
        result = self.assert_fails(path, "differ by more than one")
        self.assertNotIn("on no chain", result.stdout)

    def test_lockup_latch_removed(self):
        nets = Nets(self.text)
        self.assertTrue(nets.latches, "the DEF has no lockup latch")
        latch = nets.latches[0]
        scan_data = nets.net_of[(latch, "D")]
        output = nets.net_of[(latch, "Q")]
        moves = [(latch, "D", None), (latch, "Q", None)]
        moves += [(instance, pin, scan_data) for instance, pin in nets.pins[output] if instance != latch]
        path = self.written(nets.moved(moves))
        self.assert_fails(path, "without a lockup latch")


if __name__ == "__main__":
    unittest.main()
