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

With --units, each of these nets is charged to the units at its two sides.
Only registers, clock gates and macros keep their RTL names, so every other
cell takes the unit of the nearest named cell or port in the netlist, counted
in cells through fan-in and fan-out, with the fan-in side winning a tie.
"""

import argparse
import collections
import os
import re
import sys


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    places = {}
    masters = {}
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        found = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
            masters[name.replace("\\", "")] = master
            if "sram" in master:
                macros.append((name, int(x) / units, int(y) / units))

    ports = {}
    outputs = set()
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in section.split(";"):
            found = re.search(r"- (\S+) \+ NET.*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", entry, re.S)
            if found:
                name, x, y = found.groups()
                ports[name] = (int(x) / units, int(y) / units)
                if "+ DIRECTION OUTPUT" in entry:
                    outputs.add(name)

    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        found = re.search(r"- (\S+)", entry)
        if not found:
            continue
        points = []
        members = []
        for comp, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            if comp == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                    members.append(("PIN", pin))
            elif comp.replace("\\", "") in places:
                points.append(places[comp.replace("\\", "")])
                members.append((comp.replace("\\", ""), pin.replace("\\", "")))
        if len(points) > 1:
            nets.append((found.group(1), points, members))
    design = {"masters": masters, "outputs": outputs}
    return die, macros, nets, places, design


def read_directions(paths):
    """Output pins of every cell master in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
                if words[1] in ("OUTPUT", "INOUT"):
                    outputs[master].add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return outputs


def unit_of(name):
    if name.startswith("PIN "):
        port = name[4:]
        for prefix, unit in (("frame_", "frame port"), ("sym_", "symbol port"), ("s_axi_", "AXI port")):
            if port.startswith(prefix):
                return unit
        return "clocks, resets, scan"
    if "." not in name:
        return None
    if name.startswith("u_ctx_ram"):
        return "context macros"
    if name.startswith("u_tbl_ram"):
        return "table macros"
    if name.startswith("u_intake.gen_record"):
        return "u_intake.gen_record"
    if name.startswith("gen_engine"):
        return "gen_engine"
    if name.startswith("u_back_end."):
        part = name.split(".")[1]
        if part in ("u_precoder", "u_warp", "u_point_mapper", "u_trellis_encoder"):
            return "u_back_end." + part
        return "u_back_end"
    if name.startswith(("u_core_reset.", "u_axi_reset.")):
        return "reset synchronizers"
    return re.split(r"[.\[]", name)[0]


def attribute_units(nets, design, directions):
    """Unit of every instance and port on the nets, named ones first."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    reads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for index, (_, _, members) in enumerate(nets):
        for comp, pin in members:
            if comp == "PIN":
                node = "PIN " + pin
                driving = pin not in design["outputs"]
            else:
                node = comp
                driving = pin in directions.get(design["masters"].get(comp), ())
            if driving:
                drivers[index].append(node)
                drives[node].append(index)
            else:
                loads[index].append(node)
                reads[node].append(index)

    units = {}
    frontier = []
    for node in set(drives) | set(reads):
        unit = unit_of(node)
        if unit:
            units[node] = unit
            frontier.append(node)

    # breadth-first from the named cells, one level of cells at a time
    while frontier:
        from_fanin = collections.defaultdict(list)
        from_fanout = collections.defaultdict(list)
        for node in frontier:
            for index in drives[node]:
                for load in loads[index]:
                    if load not in units:
                        from_fanin[load].append(units[node])
            for index in reads[node]:
                for driver in drivers[index]:
                    if driver not in units:
                        from_fanout[driver].append(units[node])
        frontier = []
        for node in set(from_fanin) | set(from_fanout):
            votes = collections.Counter(from_fanin.get(node) or from_fanout[node])
            units[node] = min(votes, key=lambda unit: (-votes[unit], unit))
            frontier.append(node)
    return units, drivers


def side_unit(members, drivers, units):
    """The net's driver's unit when the driver is among the pins, else the commonest."""
    nodes = ["PIN " + pin if comp == "PIN" else comp for comp, pin in members]
    for node in nodes:
        if node in drivers:
            return units.get(node, "unattributed")
    votes = collections.Counter(units.get(node, "unattributed") for node in nodes)
    return min(votes, key=lambda unit: (-votes[unit], unit))


def print_units(label, pairs, top):
    within = sum(count for (first, second), count in pairs.items() if first == second)
    print(f"crossings: {label} by unit pair, {within} within one unit, "
          f"{sum(pairs.values()) - within} between two:")
    for (first, second), count in sorted(pairs.items(), key=lambda item: (-item[1], item[0]))[:top]:
        print(f"crossings:   {count:5d}  {first} | {second}")
    rest = sorted(pairs.items(), key=lambda item: (-item[1], item[0]))[top:]
    if rest:
        print(f"crossings:   {sum(c for _, c in rest):5d}  {len(rest)} other pairs")
    touched = collections.Counter()
    for (first, second), count in pairs.items():
        touched[first] += count
        if second != first:
            touched[second] += count
    leaders = sorted(touched.items(), key=lambda item: (-item[1], item[0]))[:top]
    print(f"crossings: {label} top units: " + ", ".join(f"{unit} {count}" for unit, count in leaders))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--width", type=float, default=683.1, help="macro width as placed")
    parser.add_argument("--height", type=float, default=416.54, help="macro height as placed")
    parser.add_argument("--groups", help="register groups written by the placement stage")
    parser.add_argument("--units", action="store_true", help="charge each net to the units at its two sides")
    parser.add_argument("--lef", action="append", help="cell and macro LEF for pin directions (with --units)")
    parser.add_argument("--top", type=int, default=10, help="unit pairs listed per row or channel half")
    args = parser.parse_args()

    die, macros, nets, places, design = parse_def(args.def_file)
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
        count = sum(1 for _, points, _ in nets
                    if min(y for _, y in points) < bottom and max(y for _, y in points) > top)
        print(f"crossings: row {row} crossed by {count} nets")

    edges = [0.0] + [b + args.height for b in bottoms]
    tops = bottoms + [die[3]]
    for channel, (y0, y1) in enumerate(zip(edges, tops)):
        for side, x0, x1 in (("west", 0.0, spine_x0), ("east", spine_x1, die[2])):
            inside = lambda p: x0 <= p[0] < x1 and y0 <= p[1] < y1
            count = 0
            for _, points, _ in nets:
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

    if args.units:
        lefs = args.lef or [path for path in (os.environ.get("SC_LEF"), os.environ.get("SRAM_LEF")) if path]
        if not lefs:
            sys.exit("crossings: --units needs the cell and macro LEF (--lef or SC_LEF and SRAM_LEF)")
        directions = read_directions(lefs)
        missing = {m for m in design["masters"].values() if m not in directions and "tap" not in m}
        if missing:
            sys.exit(f"crossings: no pin directions for {len(missing)} masters, first {sorted(missing)[0]}")
        units, drivers = attribute_units(nets, design, directions)
        named = sum(1 for node in units if unit_of(node))
        cells = sum(1 for node in design["masters"] if node in units)
        print(f"crossings: {cells} instances on nets given a unit, {named} of them named, "
              f"{sum(1 for n in design['masters'] if n not in units and 'TAP' not in n)} without a unit")

        for row, bottom in enumerate(bottoms, start=1):
            top = bottom + args.height
            pairs = collections.Counter()
            for index, (_, points, members) in enumerate(nets):
                if min(y for _, y in points) < bottom and max(y for _, y in points) > top:
                    below = [m for p, m in zip(points, members) if p[1] < bottom]
                    above = [m for p, m in zip(points, members) if p[1] > top]
                    pairs[(side_unit(below, drivers[index], units),
                           side_unit(above, drivers[index], units))] += 1
            print_units(f"row {row} (below | above)", pairs, args.top)

        for channel, (y0, y1) in enumerate(zip(edges, tops)):
            for side, x0, x1 in (("west", 0.0, spine_x0), ("east", spine_x1, die[2])):
                pairs = collections.Counter()
                for index, (_, points, members) in enumerate(nets):
                    flags = [x0 <= p[0] < x1 and y0 <= p[1] < y1 for p in points]
                    if any(flags) and not all(flags):
                        inside = [m for f, m in zip(flags, members) if f]
                        outside = [m for f, m in zip(flags, members) if not f]
                        pairs[(side_unit(inside, drivers[index], units),
                               side_unit(outside, drivers[index], units))] += 1
                print_units(f"channel {channel}{channel + 1} {side} half (inside | outside)", pairs, args.top)


if __name__ == "__main__":
    main()
