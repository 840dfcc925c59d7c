#!/usr/bin/env python3
"""Holds a placed smp_bank DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

# targets of the specification
UTILIZATION = 44.5
UTILIZATION_TOLERANCE = 0.5
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
EDGE_CHANNEL = 20.0
TOP_SIGNAL_LAYER = 4
SCAN_CHAINS = 4
ORIENTATIONS = {"west": ["N", "N", "N", "N", "FS"], "east": ["FN", "FN", "FN", "FN", "S"]}
MACRO_KIND_BY_ROW = ["ctx", "ctx", "ctx", "tbl", "tbl"]
METAL = {"li1": 0, "met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}
KEY_PREFIX = "floorplan-"


def read_pending(path):
    """Open items of this check from the project's pending list: rows whose key has no colon."""
    rows = {}
    for line in open(path):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        if words[0].startswith(KEY_PREFIX):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_netlist_cells(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    return re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", text, re.M)


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
        self.die = [self.um(v) for v in box]
        self.rows = [(self.um(x), self.um(y), int(count)) for x, y, count in
                     re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1", text, re.M)]
        self.components = []
        section = self.section(text, "COMPONENTS")
        for name, master, status, x, y, orient in re.findall(
                r"- (\S+) (\S+)(?: \+ \w+ \S+)*? \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section):
            self.components.append((name, master, status, self.um(x), self.um(y), orient))
        self.unplaced = re.findall(r"- (\S+) (\S+) (?:\+ UNPLACED)? ;", section)
        self.pins = []
        for entry in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = entry.split()[0]
            net = re.search(r"\+ NET (\S+)", entry).group(1)
            use = re.search(r"\+ USE (\w+)", entry)
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            places = [(self.um(x), self.um(y)) for x, y in
                      re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)]
            self.pins.append((name, net, use.group(1) if use else "SIGNAL", layers, places))
        self.nets = {}
        for entry in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            name = entry.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            self.nets[name + " layers"] = re.findall(r"(?:ROUTED|NEW) (\S+)", entry)

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def section(text, name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--pending", required=True, help="open items of the project")
    args = parser.parse_args()

    failures = []
    notes = []

    def check(condition, message, key="floorplan-layout"):
        if not condition:
            failures.append((key, message))

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    layout = Def(args.def_file)
    macro_name = config["SRAM_NAME"]
    macro_width, macro_height = sizes[macro_name]

    # flow settings
    check(float(config["CORE_UTILIZATION"]) == UTILIZATION,
          f"CORE_UTILIZATION is {config['CORE_UTILIZATION']}, the target is {UTILIZATION}", "floorplan-settings")
    check(METAL.get(config["MAX_ROUTING_LAYER"], 99) <= TOP_SIGNAL_LAYER,
          f"MAX_ROUTING_LAYER {config['MAX_ROUTING_LAYER']} is above met{TOP_SIGNAL_LAYER}", "floorplan-settings")

    # outline
    check(layout.rows, "the DEF has no rows")
    core_x0 = min(x for x, _, _ in layout.rows)
    core_y0 = min(y for _, y, _ in layout.rows)
    core_x1 = max(x + count * 0.46 for x, _, count in layout.rows)
    core_y1 = max(y for _, y, _ in layout.rows) + 2.72
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    aspect = core_height / core_width
    check(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
          f"core is {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} against {ASPECT_RATIO}",
          "floorplan-aspect")

    # utilization by the rule: synthesized cell area over the core less the macros
    cells = read_netlist_cells(args.netlist)
    missing = sorted({cell for cell in cells if cell not in sizes})
    check(not missing, f"netlist cells without a LEF size: {missing[:5]}", "floorplan-macros")
    macros = [c for c in layout.components if c[1] == macro_name]
    check(len(macros) == 10, f"{len(macros)} macros placed, 10 expected", "floorplan-macros")
    cell_area = sum(sizes[c][0] * sizes[c][1] for c in cells if c in sizes and c != macro_name)
    free_area = core_width * core_height - len(macros) * macro_width * macro_height
    utilization = 100.0 * cell_area / free_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.2f}% against {UTILIZATION}%", "floorplan-utilization")

    # macro columns and rows
    check(not layout.unplaced, f"{len(layout.unplaced)} components unplaced", "floorplan-macros")
    middle = (layout.die[0] + layout.die[2]) / 2
    columns = {"west": [], "east": []}
    for macro in macros:
        columns["west" if macro[3] + macro_width / 2 < middle else "east"].append(macro)
    for column, members in columns.items():
        check(len(members) == 5, f"{len(members)} macros in the {column} column, 5 expected", "floorplan-macros")
        for row, (name, _, status, x, y, orient) in enumerate(sorted(members, key=lambda m: m[4])[:5]):
            expected = ORIENTATIONS[column][row]
            check(orient == expected, f"{name} in row {row + 1} {column} is {orient}, not {expected}", "floorplan-macros")
            check(MACRO_KIND_BY_ROW[row] + "_ram" in name, f"{name} stands in row {row + 1}", "floorplan-macros")
            check(status in ("FIXED", "FIRM"), f"{name} is {status}, not fixed", "floorplan-macros")
    if columns["west"] and columns["east"]:
        west_x0 = min(m[3] for m in columns["west"])
        west_x1 = max(m[3] for m in columns["west"]) + macro_width
        east_x0 = min(m[3] for m in columns["east"])
        east_x1 = max(m[3] for m in columns["east"]) + macro_width
        widths = {
            "west": west_x0 - core_x0,
            "east": core_x1 - east_x1,
            "south": min(m[4] for m in macros) - core_y0,
            "north": core_y1 - max(m[4] for m in macros) - macro_height,
        }
        for side, width in widths.items():
            check(width >= EDGE_CHANNEL, f"{side} edge channel is {width:.2f} um, under {EDGE_CHANNEL}", "floorplan-channels")
        spine = east_x0 - west_x1
        check(spine >= float(config["CHANNEL_SPINE"]),
              f"spine is {spine:.2f} um, under its budget of {config['CHANNEL_SPINE']}", "floorplan-channels")

    # keep-outs: no cell inside a macro halo
    halo = float(config["MACRO_HALO"])
    intruders = []
    for name, master, _, x, y, orient in layout.components:
        if master == macro_name or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for _, _, _, mx, my, _ in macros:
            if (x < mx + macro_width + halo and x + width > mx - halo and
                    y < my + macro_height + halo and y + height > my - halo):
                intruders.append(name)
                break
    check(not intruders, f"{len(intruders)} cells inside a macro halo, first {intruders[:3]}", "floorplan-keepouts")

    # pin sides and layers
    die_x0, die_y0, die_x1, die_y1 = layout.die
    for name, net, use, layers, places in layout.pins:
        for layer in layers:
            if use == "SIGNAL":
                check(METAL.get(layer, 99) <= TOP_SIGNAL_LAYER, f"pin {name} is on {layer}", "floorplan-pins")
        for x, y in places:
            distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
            side = min(distances, key=distances.get)
            if use in ("POWER", "GROUND"):
                check(side != "north", f"supply pin {name} on the north edge at ({x:.2f}, {y:.2f})", "floorplan-pins")
                continue
            expected = "west" if name.startswith("frame_") else "east" if name.startswith("sym_") else "south"
            check(side == expected, f"pin {name} is on the {side} edge, not {expected}", "floorplan-pins")

    # signal routing layers
    for name, layers in layout.nets.items():
        if name.endswith(" layers"):
            for layer in layers:
                check(METAL.get(layer, 0) <= TOP_SIGNAL_LAYER, f"net {name[:-7]} is routed on {layer}", "floorplan-layers")

    # scan
    masters = {name: master for name, master, *_ in layout.components}
    plain = sorted({m for m in masters.values() if re.match(r"sky130_fd_sc_hd__e?df", m)})
    check(not plain, f"flops without scan: {plain}", "floorplan-scan")
    scan_flops = {name for name, master in masters.items() if re.match(r"sky130_fd_sc_hd__s\w*df", master)}
    check(scan_flops, "no scan flops in the design", "floorplan-scan")
    drivers = {}
    for net, pins in layout.nets.items():
        if net.endswith(" layers"):
            continue
        for component, pin in pins:
            drivers.setdefault(net, []).append((component, pin))
    scan_out_nets = [net for net, pins in drivers.items()
                     if any(c == "PIN" and p.startswith("scan_out") for c, p in pins)]
    stitched = [net for net in scan_out_nets
                if any(c in scan_flops and p in ("Q", "Q_N") for c, p in drivers[net])]
    if not stitched:
        notes.append("scan chains not stitched yet: scan_out is tied")
    else:
        check(len(stitched) == SCAN_CHAINS, f"{len(stitched)} scan outputs driven by flops, {SCAN_CHAINS} expected", "floorplan-scan")
        pin_net = {}
        for net, pins in drivers.items():
            for component, pin in pins:
                pin_net[(component, pin)] = net
        lengths = []
        seen = set()
        for chain in range(SCAN_CHAINS):
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            while net is not None:
                sinks = [c for c, p in drivers[net] if p == "SCD" and c in scan_flops]
                if any(c == "PIN" and p == f"scan_out[{chain}]" for c, p in drivers[net]):
                    break
                if len(sinks) != 1 or sinks[0] in seen:
                    failures.append(("floorplan-scan", f"chain {chain} breaks after {length} flops on net {net}"))
                    break
                seen.add(sinks[0])
                length += 1
                net = pin_net.get((sinks[0], "Q"))
            lengths.append(length)
        check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain", "floorplan-scan")
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one", "floorplan-scan")
        notes.append(f"scan chains of {lengths} flops")

    # A miss that the pending list names is open, not failed. A listed row
    # under which nothing fails is stale and fails the check.
    pending = read_pending(args.pending)
    failed_keys = {key for key, _ in failures}
    open_items = [(key, message) for key, message in failures if key in pending]
    faults = [(key, message) for key, message in failures if key not in pending]
    stale = sorted(set(pending) - failed_keys)

    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.2f}%")
    for note in notes:
        print(f"note: {note}")
    for key, message in open_items:
        print(f"OPEN: {message} (listed as {key})")
    for key, message in faults:
        print(f"FAIL: {message}")
    for key in stale:
        print(f"ERROR: pending row {key} is stale, nothing fails under it")
    if faults or stale:
        print("floorplan check failed")
        return 1
    print("floorplan check passed" + (f" with {len(open_items)} open" if open_items else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
