#!/usr/bin/env python3
"""The macro reset check passes on the synthesized netlist and fails on patched copies of it."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

CHECK = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "check_macro_resets.py"


def run_check(netlist, liberty, *extra):
    command = [sys.executable, str(CHECK), "--netlist", str(netlist), "--list", *extra]
    for path in liberty:
        command += ["--liberty", path]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def reset_connection(text, register):
    """The span of the register's RESET_B or SET_B connection."""
    start = text.index("\\" + register + " ")
    end = text.index(");", start)
    match = re.compile(r"\.(RESET_B|SET_B)\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"test: {register} has no reset connection to patch")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    original = pathlib.Path(args.netlist).read_text()
    failures = []

    def expect(name, status, output, wanted_status, wanted_text):
        if status == wanted_status and re.search(wanted_text, output):
            print(f"ok   {name}")
        else:
            print(f"FAIL {name}: exit {status}, expected {wanted_status} and /{wanted_text}/")
            print(output[-2000:])
            failures.append(name)

    with tempfile.TemporaryDirectory() as folder:
        copy = pathlib.Path(folder) / "netlist.v"

        # unchanged netlist
        status, output = run_check(args.netlist, args.liberty)
        expect("synthesized netlist passes", status, output, 0, r"PASS")
        registers = re.findall(r"^register (\S+) feeds", output, re.M)
        reset = [r for r in registers if re.search(r"\.(RESET_B|SET_B)\(", original[original.index("\\" + r + " "):][:600])]
        if not reset:
            sys.exit("test: no register with a reset pin feeds a macro, nothing to patch")
        victim = reset[0]

        # reset pin tied straight to the raw reset port
        match = reset_connection(original, victim)
        copy.write_text(original[:match.start(2)] + "core_rst_n" + original[match.end(2):])
        status, output = run_check(copy, args.liberty)
        expect("raw reset port on a macro-feeding register fails", status, output, 1,
               re.escape(victim) + r"/\w+ is driven from the reset port core_rst_n")

        # the same through a buffer and an inverter pair
        patched = original[:match.start(2)] + "r5_test_inverted" + original[match.end(2):]
        patched = patched.replace("endmodule", "  sky130_fd_sc_hd__inv_1 r5_test_first (.A(axi_rst_n), .Y(r5_test_low));\n"
                                  "  sky130_fd_sc_hd__clkinv_2 r5_test_second (.A(r5_test_low), .Y(r5_test_inverted));\n"
                                  "endmodule", 1)
        copy.write_text(patched)
        status, output = run_check(copy, args.liberty)
        expect("raw reset port through inverters fails", status, output, 1,
               re.escape(victim) + r"/\w+ is driven from the reset port axi_rst_n")

        # no register reaches the pins named: the macros' clk0 pins taken
        # straight from core_clk, as before the SRAM port gates, since a
        # port gate's latch counts as a register that feeds its pin
        copy.write_text(re.sub(r"\.clk0\([^)]*\)", ".clk0(core_clk)", original))
        status, output = run_check(copy, args.liberty, "--macro-pin", "clk0")
        expect("no register found fails", status, output, 1, r"no register feeds a macro input")

        # a netlist cut short
        copy.write_text(original[: len(original) // 2])
        status, output = run_check(copy, args.liberty)
        expect("truncated netlist fails", status, output, 2, r"ERROR")

    if failures:
        print(f"{len(failures)} of 5 cases failed")
        return 1
    print("all 5 cases behaved as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
