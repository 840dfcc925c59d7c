#!/usr/bin/env python3
"""Routing tracks beside each macro row and at each channel mouth of a floorplan DEF."""

import argparse
import math
import os
import re
import sys

ROUTING_LAYERS = ("met1", "met2", "met3", "met4")


def read_layers(path):
    text = open(path).read()
    layers = {}
    for name in ROUTING_LAYERS:
        found = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
        if not found:
            sys.exit(f"track_budget: layer {name} missing from {path}")
        body = re.sub(r"#.*", "", found.group(1))
        direction = re.search(r"DIRECTION (\w+)", body)
        pitch = re.search(r"\bPITCH (\S+)", body)
        width = re.search(r"^\s*WIDTH (\S+) ;", body, re.M)
        if not (direction and pitch and width):
            sys.exit(f"track_budget: layer {name} in {path} has no direction, pitch or width")
        offset = re.search(r"\bOFFSET (\S+)", body)

        # spacing by wire width, from SPACINGTABLE rows or a plain SPACING
        spacing = []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^W]*(.*?);", body, re.S)
        if table:
            for least, value in re.findall(r"WIDTH (\S+) (\S+)", table.group(1)):
                spacing.append((float(least), float(value)))
        else:
            plain = re.search(r"^\s*SPACING (\S+) ;", body, re.M)
            spacing.append((0.0, float(plain.group(1)) if plain else 0.0))

        layers[name] = {
            "vertical": direction.group(1) == "VERTICAL",
            "pitch": float(pitch.group(1)),
            "offset": float(offset.group(1)) if offset else float(pitch.group(1)) / 2,
            "width": float(width.group(1)),
            "spacing": sorted(spacing),
        }
    return layers


def spacing_for(layer, width):
    value = layer["spacing"][0][1]
    for least, spacing in layer["spacing"]:
        if width >= least:
            value = spacing
    return value


def read_macro(path):
    text = open(path).read()
    found = re.search(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not found:
        sys.exit(f"track_budget: no macro in {path}")
    size = re.search(r"SIZE (\S+) BY (\S+)", found.group(2))
    return found.group(1), float(size.group(1)), float(size.group(2))


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    return text[start.end():text.index("END " + name, start.end())]


def via_shapes(text, units):
    """Metal rectangles of each generated via, centred on its origin."""
    vias = {}
    for entry in section(text, "VIAS").split(";"):
        name = re.search(r"- (\S+)", entry)
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if not (name and layers):
            continue
        cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups()]
        gap = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups()]
        enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups()]
        grid = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        rows, columns = (int(v) for v in grid.groups()) if grid else (1, 1)
        array_x = columns * cut[0] + (columns - 1) * gap[0]
        array_y = rows * cut[1] + (rows - 1) * gap[1]
        shapes = []
        for layer, (ex, ey) in zip(layers.groups(), (enclosure[0:2], enclosure[2:4])):
            half_x = (array_x / 2 + ex) / units
            half_y = (array_y / 2 + ey) / units
            shapes.append((layer, -half_x, -half_y, half_x, half_y))
        vias[name.group(1)] = shapes
    return vias


def read_def(path, macro_name):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;",
                                                      text, re.M):
        tracks[(layer, axis)] = [(int(start) + i * int(step)) / units for i in range(int(count))]

    macros = []
    pattern = r"- (\S+) " + re.escape(macro_name) + r"\s+\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)"
    for name, x, y, orient in re.findall(pattern, section(text, "COMPONENTS")):
        macros.append((name.replace("\\", ""), int(x) / units, int(y) / units, orient))

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        found = re.search(r"- LAYER (\S+)", entry)
        if found:
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
                x0, y0, x1, y1 = (int(v) / units for v in box)
                blockages.append((found.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    # Special wires are paths without end extension. A one-point segment with
    # a via name is a via.
    vias = via_shapes(text, units)
    shapes = []
    for entry in section(text, "SPECIALNETS").split(";"):
        for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER", entry)[1:]:
            head = re.match(r"\s*(\S+) (\d+)", segment)
            if not head:
                continue
            layer, width = head.group(1), int(head.group(2)) / units
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            tail = re.search(r"\)\s*(\S+)\s*$", segment)
            if len(points) == 1 and tail and tail.group(1) in vias:
                cx, cy = points[0]
                for via_layer, x0, y0, x1, y1 in vias[tail.group(1)]:
                    shapes.append((via_layer, cx + x0, cy + y0, cx + x1, cy + y1))
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2
                if x0 == x1:
                    shapes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                else:
                    shapes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    return die, tracks, macros, blockages, shapes


def read_reserve(paths):
    reserve = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*export\s+GRT_ADJUST\s*\??=\s*(.*)", line)
            if found:
                reserve = {}
                for item in found.group(1).split():
                    layer, share = item.split(":")
                    reserve[layer] = float(share)
    return reserve


def count_tracks(layer, positions, low, high, edges, obstacles):
    """Tracks in (low, high) whose wire keeps its spacing from every obstacle.

    edges are (position, spacing) pairs that bound the span, obstacles are
    (low, high, kind) intervals across the tracks.
    """
    half = layer["width"] / 2
    inside = [t for t in positions if low + edges[0] + half <= t <= high - edges[1] - half]
    blocked = {"strap": 0, "blockage": 0}
    free = 0
    for t in inside:
        hit = None
        for lo, hi, kind in obstacles:
            clearance = half + spacing_for(layer, hi - lo)
            if t > lo - clearance and t < hi + clearance:
                hit = kind
                if kind == "strap":
                    break
        if hit:
            blocked[hit] += 1
        else:
            free += 1
    return len(inside), blocked, free


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", default=os.environ.get(
        "TECH_LEF", os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")))
    parser.add_argument("--sram-lef", default=os.environ.get(
        "SRAM_LEF", os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/lef/"
                                 "sky130_sram_2kbyte_1rw1r_32x512_8.lef")))
    parser.add_argument("--config", default=os.path.join(root, "flow/config.mk"))
    parser.add_argument("--variant", help="flow variant; taken from the DEF's build folder when left out")
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    macro_name, macro_width, macro_height = read_macro(args.sram_lef)
    die, tracks, macros, blockages, shapes = read_def(args.def_file, macro_name)
    if len(macros) != 10:
        sys.exit(f"track_budget: expected ten {macro_name} macros, found {len(macros)}")
    lefts = sorted({round(x, 3) for _, x, _, _ in macros})
    bottoms = sorted({round(y, 3) for _, _, y, _ in macros})
    if len(lefts) != 2 or len(bottoms) != 5:
        sys.exit("track_budget: macros are not in two columns of five")

    # reserve as the flow sets it
    variant = args.variant
    if variant is None:
        found = re.search(r"flow/([^/]+)/[^/]+/[^/]+\.def$", os.path.abspath(args.def_file))
        variant = found.group(1) if found else "base"
    settings = [args.config]
    variant_file = os.path.join(os.path.dirname(args.config), "variants", variant + ".mk")
    if os.path.exists(variant_file):
        settings.append(variant_file)
    reserve = read_reserve(settings)
    for name in ROUTING_LAYERS:
        if (name, "Y" if not layers[name]["vertical"] else "X") not in tracks:
            offset, pitch = layers[name]["offset"], layers[name]["pitch"]
            across = (die[0], die[2]) if layers[name]["vertical"] else (die[1], die[3])
            count = int((across[1] - across[0] - offset) / pitch) + 1
            tracks[(name, "X" if layers[name]["vertical"] else "Y")] = [
                across[0] + offset + i * pitch for i in range(count)]

    west_x0, east_x0 = lefts
    west_x1, east_x1 = west_x0 + macro_width, east_x0 + macro_width
    print(f"track_budget: {args.def_file}")
    print(f"track_budget: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, west strip "
          f"{west_x0 - die[0]:.2f} um, spine {east_x0 - west_x1:.2f} um, east strip {die[2] - east_x1:.2f} um")
    print("track_budget: reserve " + " ".join(f"{n} {reserve.get(n, 0.0)}" for n in ROUTING_LAYERS)
          + " from " + ", ".join(os.path.relpath(p, root) for p in settings))

    def obstacles(name, vertical, low, high):
        """Straps, vias and blockages on a layer that reach into [low, high] along the tracks."""
        found = []
        for layer, x0, y0, x1, y1 in shapes:
            if layer == name:
                along, across = ((y0, y1), (x0, x1)) if vertical else ((x0, x1), (y0, y1))
                if along[1] > low and along[0] < high:
                    found.append((across[0], across[1], "strap"))
        for layer, x0, y0, x1, y1 in blockages:
            if layer == name:
                along, across = ((y0, y1), (x0, x1)) if vertical else ((x0, x1), (y0, y1))
                if along[1] > low and along[0] < high:
                    found.append((across[0], across[1], "blockage"))
        return found

    def budget(label, vertical, low, high, edge_low, edge_high, along):
        total = 0
        parts = []
        for name in ROUTING_LAYERS:
            layer = layers[name]
            if layer["vertical"] != vertical:
                continue
            edges = tuple(spacing_for(layer, layer["width"]) if macro else 0.0 for macro in (edge_low, edge_high))
            positions = tracks[(name, "X" if vertical else "Y")]
            count, blocked, free = count_tracks(layer, positions, low, high, edges, obstacles(name, vertical, *along))
            carry = math.floor(free * (1 - reserve.get(name, 0.0)) + 1e-9)
            print(f"track_budget: {label} {name}: {count} tracks, {blocked['strap']} under straps, "
                  f"{blocked['blockage']} under blockages, {carry} after the reserve")
            total += carry
            parts.append(f"{name} {carry}")
        return total, parts

    # vertical tracks beside each row
    spans = (("west strip", die[0], west_x0, False, True),
             ("spine", west_x1, east_x0, True, True),
             ("east strip", east_x1, die[2], True, False))
    for row, bottom in enumerate(bottoms, start=1):
        top = bottom + macro_height
        sums = []
        for span, low, high, edge_low, edge_high in spans:
            carry, _ = budget(f"row {row} {span}", True, low, high, edge_low, edge_high, (bottom, top))
            sums.append((span, carry))
        print(f"track_budget: row {row} carries {sum(c for _, c in sums)} nets ("
              + ", ".join(f"{span} {carry}" for span, carry in sums) + ")")

    # horizontal tracks at each channel mouth
    floors = [die[1]] + [b + macro_height for b in bottoms]
    ceilings = bottoms + [die[3]]
    for channel, (low, high) in enumerate(zip(floors, ceilings)):
        sums = []
        for side, mouth in (("west", west_x1), ("east", east_x0)):
            carry, _ = budget(f"channel {channel}{channel + 1} {side} mouth", False, low, high,
                              channel > 0, channel < 5, (mouth - 1e-3, mouth + 1e-3))
            sums.append(carry)
        print(f"track_budget: channel {channel}{channel + 1} mouths carry {sums[0]} nets west, {sums[1]} east")


if __name__ == "__main__":
    main()
