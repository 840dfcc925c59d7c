#!/usr/bin/env python3
"""Four-state run of a netlist or the RTL from an unknown start: fails if the
simulation fails or any control output is unknown once the resets have been
held for their minimum lengths."""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command with its options")
    parser.add_argument("--design", nargs="+", required=True, help="netlist or RTL files")
    parser.add_argument("--cells", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--bench", default="tests/xprop/xprop_tb.sv")
    parser.add_argument("--top", default="xprop_tb")
    parser.add_argument("--out", required=True, help="folder for the file list and log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for name in [*args.design, *args.cells, args.bench]:
        if not Path(name).is_file():
            sys.exit(f"xprop: no file {name}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join([*args.cells, *args.design, args.bench]) + "\n")
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", args.top, "--seed", str(args.seed)]
    start = time.monotonic()
    run = subprocess.run(command, capture_output=True, text=True)
    seconds = time.monotonic() - start
    log = out / "xprop.log"
    log.write_text(" ".join(command) + "\n" + run.stdout + run.stderr)

    lines = [line for line in (run.stdout + run.stderr).splitlines() if "warning" not in line]
    for line in lines[-20:]:
        print(line)
    passed = run.returncode == 0 and any(line.startswith("XPROP ") for line in run.stdout.splitlines())
    print(f"xprop: {seconds:.0f} s, log {log}")
    if not passed:
        print(f"xprop: FAIL (status {run.returncode})")
        sys.exit(1)
    print("xprop: PASS")


if __name__ == "__main__":
    main()
