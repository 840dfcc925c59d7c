#!/usr/bin/env python3
"""The detour report lists the nets that it should and stops on a DEF that it cannot read."""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TECH_LEF = """\
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER met1
  TYPE ROUTING ;
END met1
LAYER via
  TYPE CUT ;
END via
LAYER met2
  TYPE ROUTING ;
END met2
VIA M1M2_PR DEFAULT
  LAYER met1 ;
    RECT -0.16 -0.13 0.16 0.13 ;
END M1M2_PR
"""

CELL_LEF = """\
MACRO buf
  CLASS CORE ;
  SIZE 3 BY 3 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER met1 ;
        RECT 0.25 0.75 0.75 1.25 ;
    END
  END A
  PIN X
    DIRECTION OUTPUT ;
    PORT
      LAYER met1 ;
        RECT 1.75 0.5 2.25 1.5 ;
    END
  END X
END buf
MACRO ram
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN dout
    DIRECTION OUTPUT ;
    PORT
      LAYER met2 ;
        RECT 49.9 0 50.1 1 ;
    END
  END dout
END ram
"""

# Two columns of two 100 x 50 um macros with an 80 um spine. The net
# long_way leaves channel 12 west through the spine into channel 23 (320 um
# of wire for an HPWL of 140 um, or 160 um through the west strip), the clock
# runs up the spine and back down over the north-east macro, and short is a
# straight 50 um wire.
GOOD_DEF = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
VIAS 1 ;
    - via_gen + VIARULE M1M2_PR + CUTSIZE 150 150 + LAYERS met1 via met2 ;
END VIAS
COMPONENTS 7 ;
    - u_ram_w1 ram + FIXED ( 10000 20000 ) N ;
    - u_ram_e1 ram + FIXED ( 190000 20000 ) FN ;
    - u_ram_w2 ram + FIXED ( 10000 110000 ) FS ;
    - u_ram_e2 ram + FIXED ( 190000 110000 ) S ;
    - u1 buf + PLACED ( 18000 79000 ) N ;
    - u2 buf + PLACED ( 59500 179000 ) N ;
    - u3 buf + SOURCE TIMING + PLACED ( 259500 79000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met2 ( -100 0 ) ( 100 200 )
        + PLACED ( 150000 0 ) N ;
END PINS
NETS 4 ;
    - long_way ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 20000 80000 ) ( 150000 * ) M1M2_PR
      NEW met2 ( 150000 80000 ) ( * 180000 ) via_gen
      NEW met1 ( 150000 180000 ) ( 60000 * )
      NEW met1 ( 60000 180000 ) RECT ( -100 -100 100 100 )
      NEW met1 ( 20000 80000 ) M1M2_PR ;
    - short ( u2 X ) ( u3 A ) + USE SIGNAL
      + ROUTED met1 ( 61000 180000 ) ( 111000 * ) ;
    - clk ( PIN clk ) ( u3 A ) + USE CLOCK
      + ROUTED met2 ( 150000 0 ) ( * 180000 )
      NEW met1 ( 150000 180000 ) ( 260000 * )
      NEW met2 ( 260000 180000 ) ( * 80000 ) ;
    - unrouted ( u_ram_w1 dout ) ( u1 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def run_report(def_text, directory, *options):
    files = {"tech.lef": TECH_LEF, "cells.lef": CELL_LEF, "tiny.def": def_text}
    for name, text in files.items():
        with open(os.path.join(directory, name), "w") as out:
            out.write(text)
    command = [sys.executable, os.path.join(ROOT, "scripts", "detours.py"),
               "--def", os.path.join(directory, "tiny.def"),
               "--lef", os.path.join(directory, "tech.lef"), os.path.join(directory, "cells.lef"),
               "--min-length", "200", "--mouth", "20", *options]
    return subprocess.run(command, capture_output=True, text=True)


def passes(text, net):
    """Length by region from the report's lines of one net."""
    lines = text.splitlines()
    line = lines[lines.index(net) + 4]
    lengths = {}
    for item in line.removeprefix("  passes ").split(", "):
        label, length = item.rsplit(" ", 1)
        lengths[label] = float(length)
    return lengths


class Detours(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.addCleanup(self.directory.cleanup)

    def test_good_def(self):
        out = os.path.join(self.directory.name, "all.txt")
        result = run_report(GOOD_DEF, self.directory.name, "--out", out)
        self.assertEqual(result.returncode, 0, result.stderr)
        text = result.stdout
        self.assertIn("long_way\n  length 320.0 um, HPWL 140.0 um, ratio 2.3", text)
        self.assertIn("driver u1 X (buf), 1 loads\n  crosses row 2, 160.0 um at least by the west strip", text)
        self.assertEqual(passes(text, "long_way"), {
            "channel 12 west": 70.0, "channel 12 west mouth": 20.0, "spine at channel 12": 70.0,
            "spine beside row 2": 50.0, "spine at channel 23": 60.0, "channel 23 west mouth": 20.0,
            "channel 23 west": 30.0})
        self.assertIn("clk [clock]\n  length 390.0 um", text)
        self.assertIn("driver PIN clk, 1 loads\n  crosses row 1, 189.9 um at least by the spine", text)
        self.assertEqual(passes(text, "clk [clock]")["over u_ram_e2"], 50.0)
        self.assertNotIn("short", text)
        self.assertNotIn("unrouted", text)
        self.assertEqual(text.splitlines()[-1], "detours: 2 nets, 710.0 um of wire, 1 of them also over 2 x their "
                         "way past the macro rows, worst clk 390 um (2.1 x), long_way 320 um (2.3 x)")
        with open(out) as listed:
            self.assertEqual(listed.read().splitlines()[-1], text.splitlines()[-1])

    def test_ratio_option(self):
        result = run_report(GOOD_DEF, self.directory.name, "--ratio", "2.2")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("detours: 1 nets, 320.0 um of wire, 0 of them", result.stdout)

    def test_broken_defs(self):
        cases = {
            "no die area": (("DIEAREA ( 0 0 ) ( 300000 200000 ) ;\n", ""), "no DIEAREA"),
            "no components": ((GOOD_DEF[GOOD_DEF.index("COMPONENTS 7"):GOOD_DEF.index("PINS 1")], ""),
                              "no COMPONENTS section"),
            "no nets": ((GOOD_DEF[GOOD_DEF.index("NETS 4"):GOOD_DEF.index("END DESIGN")], ""), "no NETS section"),
            "unterminated nets": (("END NETS\n", ""), "NETS section has no END NETS"),
            "short point": (("( * 180000 ) via_gen", "( 180000 ) via_gen"),
                            "net long_way: unparsable routing statement 'NEW met2 ( 150000 80000 ) ( 180000 ) via_gen'"),
            "unknown via": (("( 150000 * ) M1M2_PR", "( 150000 * ) M1M9_PR"), "net long_way: unparsable routing"),
            "unknown layer": (("NEW met1 ( 150000 180000 ) ( 260000 * )", "NEW met7 ( 150000 180000 ) ( 260000 * )"),
                              "net clk: unparsable routing statement 'NEW met7"),
            "unknown component": (("( u2 X ) ( u3 A )", "( u2 X ) ( u9 A )"),
                                  "net short: pin A names an unknown component u9"),
            "net count": (("NETS 4 ;", "NETS 5 ;"), "NETS declares 5 entries and holds 4"),
        }
        for label, ((old, new), message) in cases.items():
            with self.subTest(label):
                self.assertIn(old, GOOD_DEF)
                result = run_report(GOOD_DEF.replace(old, new, 1), self.directory.name)
                self.assertNotEqual(result.returncode, 0, result.stdout)
                self.assertIn(message, result.stderr)
                self.assertNotIn("detours: 2 nets", result.stdout)


if __name__ == "__main__":
    unittest.main()
