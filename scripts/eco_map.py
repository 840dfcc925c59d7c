#!/usr/bin/env python3
"""Picture of a layout: cell density and macros, with the spare cells, and for
an ECO its wires, the spares that it took and the patched pins drawn over them."""

import argparse
import json
import re
import sys

from congestion_map import read_def, read_size, write_png

LAYER_COLOURS = {"li1": (200, 120, 255), "met1": (60, 140, 255), "met2": (0, 230, 120),
                 "met3": (255, 220, 0), "met4": (255, 90, 40)}


def component_places(path):
    places = {}
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                           int(match.group(4)) / units)
            if line.startswith("END COMPONENTS"):
                break
    return places, units


def net_segments(path, names, units):
    """(layer, x0, y0, x1, y1) in um of the wires of the named nets."""
    text = open(path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for entry in body.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in names or "+ ROUTED" not in entry:
            continue
        for part in re.split(r"\bNEW\b|\+ ROUTED", entry.split("+ ROUTED", 1)[1]):
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)|(\w+)", part)
            layer = None
            last = None
            points = []
            skip = False
            for x, y, word in tokens:
                if word == "RECT":
                    skip = True
                elif word and layer is None:
                    layer = word
                elif x and skip:
                    skip = False
                elif x:
                    px = last[0] if x == "*" else int(x) / units
                    py = last[1] if y == "*" else int(y) / units
                    last = (px, py)
                    points.append(last)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                segments.append((layer, x0, y0, x1, y1))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM LEF, for the macro size")
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--nets", help="changed nets, one a line")
    parser.add_argument("--plan", help="the patch plan, for the spares and pins")
    parser.add_argument("--spares", action="store_true", help="mark every spare cell, flops and buffers apart")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    args = parser.parse_args()

    die, macros = read_def(args.def_file, args.macro)
    macro_w, macro_h = read_size(args.lef, args.macro)
    places, units = component_places(args.def_file)
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    pixels = bytearray(width * height * 3)

    def put(x, y, colour):
        column = int(x / args.scale)
        row = height - 1 - int(y / args.scale)
        if 0 <= column < width and 0 <= row < height:
            index = (row * width + column) * 3
            pixels[index:index + 3] = bytes(colour)

    # cell density in grey, macros in dark red
    count = [0] * (width * height)
    for cell, x, y in places.values():
        if cell == args.macro or "fill" in cell or "decap" in cell or "tap" in cell:
            continue
        column, row = int(x / args.scale), height - 1 - int(y / args.scale)
        if 0 <= column < width and 0 <= row < height:
            count[row * width + column] += 1
    for index, value in enumerate(count):
        grey = min(170, 40 + 25 * value)
        pixels[index * 3:index * 3 + 3] = bytes((grey, grey, grey))
    for x0, y0, orient in macros:
        for x in range(int(x0), int(x0 + macro_w), int(args.scale)):
            for y in range(int(y0), int(y0 + macro_h), int(args.scale)):
                put(x, y, (90, 25, 40))

    def mark(x, y, colour, size):
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                put(x + dx * args.scale, y + dy * args.scale, colour)

    # spare cells: flops red, buffers cyan, gates green
    spare_count = 0
    if args.spares:
        spares = [(cell, x, y) for name, (cell, x, y) in places.items()
                  if name.startswith("spare_c") and not cell.endswith("conb_1")]
        for cell, x, y in sorted(spares, key=lambda spare: ("dfrtp" in spare[0], "__buf_" in spare[0])):
            colour = (255, 60, 60) if "dfrtp" in cell else (0, 220, 255) if "__buf_" in cell else (80, 255, 80)
            mark(x, y, colour, 2)
            spare_count += 1

    # the ECO's wires, then its cells and pins, each a few pixels across
    names = set(open(args.nets).read().split()) if args.nets else set()
    segments = net_segments(args.def_file, names, units)
    for layer, x0, y0, x1, y1 in segments:
        colour = LAYER_COLOURS.get(layer, (255, 255, 255))
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) / (args.scale / 2)) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            for dx in (-args.scale, 0, args.scale):
                put(x + dx, y, colour)
                put(x, y + dx, colour)
    marks = []
    if args.plan:
        plan = json.load(open(args.plan))
        marks = [(c["spare"], (255, 255, 255)) for c in plan["cells"]]
        marks += [(c["instance"], (255, 0, 255)) for c in plan["connect"] if not c["instance"].startswith("spare_")]
    for name, colour in marks:
        if name in places:
            _, x, y = places[name]
            mark(x, y, colour, 4)
    write_png(args.png, width, height, pixels)
    print("map: %d spare cells, %d nets, %d wire segments, %d marked cells, %s"
          % (spare_count, len(names), len(segments), len(marks), args.png))


if __name__ == "__main__":
    sys.exit(main())
