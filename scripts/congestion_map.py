#!/usr/bin/env python3
"""Congestion map of a global route as a PNG, with the overflow summed up."""

import argparse
import re
import struct
import sys
import zlib


def read_def(path, macro_name):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    pattern = r"- \S+ " + re.escape(macro_name) + r"\s+\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)"
    for x, y, orient in re.findall(pattern, text):
        macros.append((int(x) / units, int(y) / units, orient))
    return die, macros


def read_size(lef, macro_name):
    text = open(lef).read()
    block = text[text.index("MACRO " + macro_name):]
    width, height = re.search(r"SIZE (\S+) BY (\S+)", block).groups()
    return float(width), float(height)


def read_congestion(path):
    cells = []
    capacity = usage = None
    for line in open(path):
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            capacity, usage = int(found.group(1)), int(found.group(2))
        found = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", line)
        if found and capacity is not None:
            box = [float(v) for v in found.groups()]
            cells.append((box, usage - capacity, usage / max(capacity, 1)))
            capacity = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--label", default="congestion", help="first word of the summary line")
    parser.add_argument("--report-only", action="store_true", help="sum up without failing on overflow")
    args = parser.parse_args()

    die, macros = read_def(args.def_file, args.macro)
    macro_width, macro_height = read_size(args.lef, args.macro)
    cells = read_congestion(args.congestion)
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    pixels = bytearray([24] * (width * height * 3))

    def fill(box, colour):
        x0, y0, x1, y1 = (int(v / args.scale) for v in box)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), min(x1 + 1, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # free core grey, macros dark blue
    fill(die, (70, 70, 70))
    for x, y, _ in macros:
        fill((x, y, x + macro_width, y + macro_height), (30, 40, 90))

    # gcells over capacity, yellow to red with the overflow ratio
    for box, _, ratio in cells:
        level = min(max(ratio - 1.0, 0.0), 1.0)
        fill(box, (255, int(220 * (1.0 - level)), 0))
    write_png(args.png, width, height, pixels)

    overflow = sum(excess for _, excess, _ in cells if excess > 0)
    worst = max((ratio for _, _, ratio in cells), default=0.0)
    print(f"{args.label}: {len(cells)} gcell edges over capacity, overflow {overflow} tracks, "
          f"worst {100 * worst:.0f}% of capacity")
    return 1 if overflow > 0 and not args.report_only else 0


if __name__ == "__main__":
    sys.exit(main())
