#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: every chain must pass a
random pattern through, delayed by its length, and the chains together must
hold every scan flop in lengths within one of each other."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__s(e)?df\w+\s+\S")
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command with its options")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--top", default="scan_shift_tb")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder for the file list and log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        sys.exit(f"scan shift: no netlist {netlist}")
    with netlist.open() as text:
        flops = sum(1 for line in text if SCAN_FLOP.match(line))
    if flops == 0:
        sys.exit(f"scan shift: {netlist} has no scan flops")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join([*args.cells, str(netlist), args.bench]) + "\n")
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", args.top, "--seed", str(args.seed),
                                       f"+max_length={flops}", f"+seed={args.seed}"]
    start = time.monotonic()
    run = subprocess.run(command, capture_output=True, text=True)
    seconds = time.monotonic() - start
    log = out / "scan_shift.log"
    log.write_text(" ".join(command) + "\n" + run.stdout + run.stderr)

    lengths = {}
    for line in run.stdout.splitlines():
        found = CHAIN_LINE.match(line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    for line in (run.stdout + run.stderr).splitlines()[-20:]:
        print(line)

    faults = []
    if run.returncode != 0:
        faults.append(f"the simulation ended with status {run.returncode}")
    if sorted(lengths) != list(range(args.chains)):
        faults.append(f"lengths reported for chains {sorted(lengths)}, expected {args.chains} chains")
    elif sum(lengths.values()) != flops:
        faults.append(f"the chains hold {sum(lengths.values())} flops, the netlist has {flops}")
    elif max(lengths.values()) - min(lengths.values()) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one")

    print(f"scan shift: {flops} scan flops, chain lengths {[lengths.get(k) for k in range(args.chains)]}, "
          f"{seconds:.0f} s, log {log}")
    if faults:
        for fault in faults:
            print(f"scan shift: FAIL: {fault}")
        sys.exit(1)
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
