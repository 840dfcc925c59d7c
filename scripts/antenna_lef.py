#!/usr/bin/env python3
"""Copy a macro LEF with an antenna gate area on every input pin."""

import argparse
import re
import sys


def add_gate_area(text, area):
    lines = text.splitlines(keepends=True)
    output = []
    pin = None
    added = 0
    for line in lines:
        output.append(line)
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
        elif pin is not None and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            output.append(f"{indent}ANTENNAGATEAREA {area} ;\n")
            added += 1
        elif pin is not None and words[:1] == ["ANTENNAGATEAREA"]:
            raise ValueError(f"pin {pin} already has an antenna gate area")
    return "".join(output), added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--area", default="0.06", help="gate area in um2")
    args = parser.parse_args()

    with open(args.lef) as source:
        try:
            text, added = add_gate_area(source.read(), args.area)
        except ValueError as error:
            sys.exit(f"{args.lef}: {error}")
    if added == 0:
        sys.exit(f"{args.lef}: no input pin found")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"{args.output}: antenna gate area {args.area} um2 on {added} input pins")


if __name__ == "__main__":
    main()
