#!/usr/bin/env python3
"""Row fill of a placed DEF by cell class, against its netlist or an earlier stage."""

import argparse
import collections
import math
import re
import sys

FIXED_STATES = ("FIXED", "FIRM", "COVER")
SCAN_TWIN = re.compile(r"^(.*__)s(df\w+)_(\d+)$")
CELL_NAME = re.compile(r"^(.*__)([a-z0-9]+)_(\d+)$")

CLASS_ORDER = [
    "synthesized logic",
    "kept from the earlier stage",
    "scan growth",
    "resizing growth",
    "port buffers",
    "taps",
    "tie cells",
    "repair buffers",
    "clock tree cells",
    "lockup latches",
    "antenna diodes",
    "fill",
]

# New cells are classed by their master's LEF class first, then by the names
# that the flow scripts and the layout tool's repairs give them.
NAME_RULES = [
    ("lockup latches", "scan_lockup", r"^scan_lockup_"),
    ("port buffers", "input, output", r"^(input|output)\d+$"),
    ("port buffers", "test_mode_port, scan_en_port", r"^(test_mode|scan_en)_port"),
    ("port buffers", "scan_out_buffer", r"^scan_out_buffer_"),
    ("repair buffers", "rebuffer", r"^rebuffer\d+$"),
    ("repair buffers", "load_slew", r"^load_slew\d+$"),
    ("repair buffers", "max_cap", r"^max_cap\d+$"),
    ("repair buffers", "split", r"^split\d+$"),
    ("repair buffers", "wire", r"^wire\d+$"),
    ("repair buffers", "hold", r"^hold\d+$"),
    ("clock tree cells", "clock_trunk", r"^clock_trunk_"),
    ("clock tree cells", "clock_tap", r"^clock_tap_[0-9]+_(east|west)$"),
    ("clock tree cells", "clock_tap delay", r"^clock_tap_.*_delay\d*$"),
    ("clock tree cells", "axi_clk_delay", r"^axi_clk_delay\d*$"),
    ("clock tree cells", "clkbuf, clkload", r"^(clkbuf|clkload)_"),
    ("clock tree cells", "clock pin slew buffers", r"_(CLK|clk[01])_slew\d*$"),
    ("clock tree cells", "SRAM clock delay", r"_clk[01]_delay\d*$"),
    ("clock tree cells", "clock gate copies", r"_[0-9]{2}_(east|west)$"),
]


def fail(message):
    print(f"row_fill: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        kind = name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("SITE", "MACRO") and len(words) == 2 and name is None:
                kind, name = words
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": None}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                kind = name = None
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters[name]["size"] = size
            elif name and kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return sites, masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                     int(step_x) / units, int(step_y) / units))

    components = {}
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    for entry in section.split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        components[found.group(1).replace("\\", "")] = (
            found.group(2), status, int(x) / units, int(y) / units, orient)
    return rows, components


def read_netlist(path):
    instances = {}
    for line in open(path):
        found = re.match(r"\s+(\w+)\s+(\\\S+|\w+)\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances[found.group(2).lstrip("\\")] = found.group(1)
    return instances


def union_length(intervals):
    length = 0.0
    end = -math.inf
    for low, high in sorted(intervals):
        if high > end:
            length += high - max(low, end)
            end = high
    return length


def spans(boxes, y):
    return [(box[0], box[2]) for box in boxes if box[1] <= y <= box[3]]


def outline_areas(core, rows, macros, halo):
    """Halo area without rows, and the area where rows overlap macros."""
    row_boxes = [(x, y, x + width, y + height) for x, y, width, height in rows]
    halo_boxes = [(max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3]))
                  for x0, y0, x1, y1 in macros]
    edges = sorted({core[1], core[3]} | {box[1] for box in row_boxes + macros + halo_boxes}
                   | {box[3] for box in row_boxes + macros + halo_boxes})
    halo_area = overlap = 0.0
    for low, high in zip(edges, edges[1:]):
        if high <= core[1] or low >= core[3]:
            continue
        middle = (low + high) / 2
        in_rows = spans(row_boxes, middle)
        in_macros = spans(macros, middle)
        covered = union_length(in_macros + in_rows)
        halo_area += (union_length(in_macros + in_rows + spans(halo_boxes, middle)) - covered) * (high - low)
        overlap += (union_length(in_macros) + union_length(in_rows) - covered) * (high - low)
    return halo_area, overlap


def new_class(name, master_class, master):
    if master_class.startswith("CORE WELLTAP"):
        return "taps", "tap"
    if master_class.startswith("CORE SPACER"):
        return "fill", "fill"
    if master_class.startswith("CORE ANTENNACELL"):
        return "antenna diodes", "diode"
    if "__conb_" in master:
        return "tie cells", "conb"
    for label, group, pattern in NAME_RULES:
        if re.search(pattern, name):
            return label, group
    prefix = re.sub(r"[\d\[.$].*$", "", name).strip("_")
    return "other: " + (prefix or "unnamed"), prefix or "unnamed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="tech, cell and macro LEFs")
    parser.add_argument("--netlist", help="synthesized netlist, for synthesized logic and scan growth")
    parser.add_argument("--before", help="DEF of an earlier stage, to measure what this stage adds")
    parser.add_argument("--halo", type=float, default=2.0, help="cell keep-out around each macro, um")
    parser.add_argument("--site", default="unithd")
    parser.add_argument("--log", help="stage log, for the legalizer's and global placement's own lines")
    args = parser.parse_args()

    sites, masters = read_lefs(args.lef)
    if args.site not in sites:
        fail(f"site {args.site} is in no LEF")
    site_width, row_height = sites[args.site]
    rows, components = read_def(args.def_file)

    def area(master):
        if master not in masters or masters[master]["size"] is None:
            fail(f"master {master} is in no LEF")
        width, height = masters[master]["size"]
        return width * height

    for master, *_ in components.values():
        area(master)

    # core, rows and macros
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        for index in range(count_y):
            row_boxes.append((x, y + index * step_y, count_x * max(step_x, width), height))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[0] + box[2] for box in row_boxes), max(box[1] + box[3] for box in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    row_area = sum(box[2] * box[3] for box in row_boxes)

    macro_boxes = []
    macro_area = 0.0
    for name, (master, status, x, y, orient) in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_boxes.append((x, y, x + width, y + height))
            macro_area += width * height
    halo_area, overlap = outline_areas(core, row_boxes, macro_boxes, args.halo)
    if overlap > 1e-3:
        fail(f"rows overlap the macros by {overlap:.1f} um2")
    strip_area = core_area - macro_area - row_area - halo_area

    # legalizer's own figure
    # Fixed cells count by the sites and rows that they touch, so a macro off
    # the site grid counts up to a site and a row more on each side.
    movable = fixed = macro_rounding = 0.0
    for master, status, x, y, orient in components.values():
        width, height = masters[master]["size"]
        if status in FIXED_STATES:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = core[0] + math.floor(round((max(x, core[0]) - core[0]) / site_width, 6)) * site_width
            y0 = core[1] + math.floor(round((max(y, core[1]) - core[1]) / row_height, 6)) * row_height
            x1 = core[0] + math.ceil(round((min(x + width, core[2]) - core[0]) / site_width, 6)) * site_width
            y1 = core[1] + math.ceil(round((min(y + height, core[3]) - core[1]) / row_height, 6)) * row_height
            counted = max(0.0, x1 - x0) * max(0.0, y1 - y0)
            fixed += counted
            if masters[master]["class"].startswith("BLOCK"):
                macro_rounding += counted - width * height
        elif masters[master]["class"].startswith("CORE") or masters[master]["class"] == "":
            movable += width * height
    legalizer = 100.0 * (movable + fixed) / core_area

    # reference: the earlier stage, else the netlist
    reference = {}
    reference_class = None
    synthesized = read_netlist(args.netlist) if args.netlist else {}
    if args.before:
        reference_class = "kept from the earlier stage"
        _, earlier = read_def(args.before)
        reference = {name: entry[0] for name, entry in earlier.items()}
    elif args.netlist:
        reference_class = "synthesized logic"
        reference = synthesized
    for master in set(reference.values()):
        area(master)

    counts = collections.Counter()
    areas = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    group_areas = collections.defaultdict(collections.Counter)

    def add(label, group, amount, count=1):
        counts[label] += count
        areas[label] += amount
        groups[label][group] += count
        group_areas[label][group] += amount

    cell_total = kept_total = 0.0
    for name, (master, status, x, y, orient) in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            continue
        cell_total += area(master)
        old = reference.get(name)
        if old is None:
            add(*new_class(name, masters[master]["class"], master), area(master))
            continue
        label = reference_class
        if reference_class == "synthesized logic" and "__conb_" in old:
            label = "tie cells"
        add(label, "conb" if label == "tie cells" else reference_class, area(old))
        kept_total += area(old)
        if old == master:
            continue
        scan = SCAN_TWIN.match(master)
        plain = CELL_NAME.match(old)
        if scan and plain and scan.group(2) == plain.group(2):
            twin = f"{plain.group(1)}s{plain.group(2)}_{plain.group(3)}"
            twin = twin if twin in masters else master
            add("scan growth", f"{plain.group(2)} to s{plain.group(2)}", area(twin) - area(old))
            if twin != master:
                add("resizing growth", "scan flop drive", area(master) - area(twin))
        else:
            add("resizing growth", "master changed", area(master) - area(old))

    removed = collections.Counter()
    removed_area = collections.Counter()
    reference_total = 0.0
    for name, old in reference.items():
        if masters[old]["class"].startswith("BLOCK"):
            continue
        reference_total += area(old)
        if name not in components:
            label = "synthesized logic" if name in synthesized else new_class(name, masters[old]["class"], old)[0]
            removed[label] += 1
            removed_area[label] += area(old)

    # checks
    class_total = sum(areas.values())
    if abs(class_total - cell_total) > 0.01:
        fail(f"classes add up to {class_total:,.2f} um2, the DEF's cells to {cell_total:,.2f} um2")
    if reference and abs(kept_total + sum(removed_area.values()) - reference_total) > 0.01:
        fail("cells kept and removed do not add up to the reference's cells")
    if abs(movable + fixed - cell_total - macro_area - macro_rounding) > 0.01:
        fail(f"cells and macros come to {cell_total + macro_area + macro_rounding:,.2f} um2, "
             f"the legalizer counts {movable + fixed:,.2f} um2")

    # report
    def line(label, count, amount):
        count_text = f"{count:>8,}" if count is not None else ""
        print(f"  {label:<40} {count_text:>8} {amount:>13,.1f} {100.0 * amount / row_area:7.2f}%")

    print(f"{args.def_file}")
    print(f"  {'core':<40} {'':>8} {core_area:>13,.1f}")
    print(f"  {'macros':<40} {len(macro_boxes):>8,} {macro_area:>13,.1f}")
    print(f"  {'macros rounded to sites and rows':<40} {'':>8} {macro_rounding:>13,.1f}")
    print(f"  {'macro halo without rows':<40} {'':>8} {halo_area:>13,.1f}")
    print(f"  {'other strips without rows':<40} {'':>8} {strip_area:>13,.1f}")
    print(f"  {'rows':<40} {len(row_boxes):>8,} {row_area:>13,.1f}  100.00%")
    print()
    print(f"  {'standard cells by class':<40} {'count':>8} {'um2':>13} {'of rows':>8}")
    labels = [label for label in CLASS_ORDER if counts[label]]
    labels += sorted(label for label in counts if label not in CLASS_ORDER)
    for label in labels:
        line(label, counts[label], areas[label])
        if len(groups[label]) > 1 or label in ("port buffers", "repair buffers", "clock tree cells"):
            for group, count in groups[label].most_common():
                line("  " + group, count, group_areas[label][group])
    line("all standard cells", sum(1 for master, *_ in components.values()
                                   if not masters[master]["class"].startswith("BLOCK")), cell_total)
    if reference:
        print()
        print(f"  {'removed from the reference':<40} {'count':>8} {'um2':>13}")
        for label, count in removed.most_common():
            line(label, count, -removed_area[label])
        source = "earlier stage" if args.before else "netlist"
        line(f"standard cells of the {source}", None, reference_total)
        line(f"growth over the {source}", None, cell_total - reference_total)
    print()
    print(f"  row fill {100.0 * cell_total / row_area:.2f}% "
          f"({cell_total:,.1f} of {row_area:,.1f} um2)")
    print(f"  legalizer's figure {legalizer:.2f}% "
          f"(movable {movable:,.1f} + fixed {fixed:,.1f} um2 over core {core_area:,.1f} um2, "
          f"macros counted to whole sites and rows)")

    if args.log:
        wanted = ("GPL-0018", "GPL-0019", "GPL-1002", "GPL-1003", "GPL-1013", "DPL-0006", "DPL-0007",
                  "DPL-0008", "DPL-0009")
        print()
        print(f"  {args.log}")
        for text in open(args.log):
            if any(code in text for code in wanted):
                print("  " + text.rstrip())


if __name__ == "__main__":
    main()
