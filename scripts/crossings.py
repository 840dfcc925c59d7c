#!/usr/bin/env python3
"""Nets that cross each macro row and leave each channel of a placed DEF.

A net crosses a row when it has pins both below and above the row, so its wires
must run through the edge channels or the spine beside that row. A net leaves
a channel half (west or east of the spine, between two rows) when it has pins
both inside and outside it. Pins are taken at their instance's origin, or at
the port's location.

With --groups, each register group of the file that the placement stage
writes (name, band, members) is also counted: a group straddles a row when it
has members both below and above it.
"""

import argparse
import re
import sys


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    places = {}
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        found = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
            if "sram" in master:
                macros.append((name, int(x) / units, int(y) / units))

    ports = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in section.split(";"):
            found = re.search(r"- (\S+) \+ NET.*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", entry, re.S)
            if found:
                name, x, y = found.groups()
                ports[name] = (int(x) / units, int(y) / units)

    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        found = re.search(r"- (\S+)", entry)
        if not found:
            continue
        points = []
        for comp, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            if comp == "PIN":
                if pin in ports:
                    points.append(ports[pin])
            elif comp.replace("\\", "") in places:
                points.append(places[comp.replace("\\", "")])
        if len(points) > 1:
            nets.append((found.group(1), points))
    return die, macros, nets, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--width", type=float, default=683.1, help="macro width as placed")
    parser.add_argument("--height", type=float, default=416.54, help="macro height as placed")
    parser.add_argument("--groups", help="register groups written by the placement stage")
    args = parser.parse_args()

    die, macros, nets, places = parse_def(args.def_file)
    if len(macros) != 10:
        sys.exit(f"crossings: expected ten macros, found {len(macros)}")
    bottoms = sorted({round(y, 3) for _, _, y in macros})
    lefts = sorted({round(x, 3) for _, x, _ in macros})
    if len(bottoms) != 5 or len(lefts) != 2:
        sys.exit("crossings: macros are not in two columns of five")
    spine_x0 = lefts[0] + args.width
    spine_x1 = lefts[1]

    print(f"crossings: {len(nets)} nets with two or more pins")
    for row, bottom in enumerate(bottoms, start=1):
        top = bottom + args.height
        count = sum(1 for _, points in nets
                    if min(y for _, y in points) < bottom and max(y for _, y in points) > top)
        print(f"crossings: row {row} crossed by {count} nets")

    edges = [0.0] + [b + args.height for b in bottoms]
    tops = bottoms + [die[3]]
    for channel, (y0, y1) in enumerate(zip(edges, tops)):
        for side, x0, x1 in (("west", 0.0, spine_x0), ("east", spine_x1, die[2])):
            inside = lambda p: x0 <= p[0] < x1 and y0 <= p[1] < y1
            count = 0
            for _, points in nets:
                flags = [inside(p) for p in points]
                if any(flags) and not all(flags):
                    count += 1
            print(f"crossings: channel {channel}{channel + 1} {side} half left by {count} nets")

    if args.groups:
        straddling = 0
        lines = [line.split() for line in open(args.groups) if line.strip()]
        for name, band, *members in lines:
            missing = [m for m in members if m not in places]
            if missing:
                sys.exit(f"crossings: group {name} has {len(missing)} registers not in the DEF, first {missing[0]}")
            ys = [places[m][1] for m in members]
            rows = [row for row, bottom in enumerate(bottoms, start=1)
                    if min(ys) < bottom and max(ys) > bottom + args.height]
            straddling += bool(rows)
            spans = " ".join(str(row) for row in rows) or "none"
            print(f"crossings: group {name} ({len(members)} registers, band {band}) "
                  f"y {min(ys):.0f} to {max(ys):.0f}, rows straddled: {spans}")
        print(f"crossings: {straddling} of {len(lines)} register groups straddle a macro row")


if __name__ == "__main__":
    main()
