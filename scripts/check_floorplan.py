#!/usr/bin/env python3
"""Holds a placed or routed smp_bank DEF and the flow settings to the floorplan, spare cell and scan targets."""

import argparse
import re
import sys

# targets of the specification
UTILIZATION = 44.5
UTILIZATION_TOLERANCE = 0.5
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
EDGE_CHANNEL = 20.0
# The columns stand against the core's sides. Their outer pins are reached
# through the strip between the die edge and the column, routing only.
SIDE_ROUTING = 10.0
TOP_SIGNAL_LAYER = 4
SCAN_CHAINS = 4
ORIENTATIONS = {"west": ["N", "N", "N", "N", "FS"], "east": ["FN", "FN", "FN", "FN", "S"]}
MACRO_KIND_BY_ROW = ["ctx", "ctx", "ctx", "tbl", "tbl"]
METAL = {"li1": 0, "met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}
KEY_PREFIX = "floorplan-"

# spare cells
SPARE = re.compile(r"(spare_c\d+)_")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(?:tapvpwrvgnd|fill|decap)")
REGISTER = re.compile(r"sky130_fd_sc_hd__s?e?df")
ROW_HEIGHT = 2.72
ROW_SAMPLE = 5.0

# scan structure
CLOCK_PORTS = ("core_clk", "axi_clk")
RESET_PORTS = ("core_rst_n", "axi_rst_n")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s\w*df")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df")
LOCKUP = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(?:inv|clkinv|clkinvlp|bufinv)_\d+$")
# Delay cells are buffers too, so a hold fix on a scan link does not break the walk.
BUFFER = re.compile(r"sky130_fd_sc_hd__(?:buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")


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


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == macro:
                macro = None
    return outputs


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
        self.pin_directions = {}
        for entry in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = entry.split()[0]
            net = re.search(r"\+ NET (\S+)", entry).group(1)
            use = re.search(r"\+ USE (\w+)", entry)
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            places = [(self.um(x), self.um(y)) for x, y in
                      re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)]
            self.pins.append((name, net, use.group(1) if use else "SIGNAL", layers, places))
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            self.pin_directions[name] = direction.group(1) if direction else None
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


class Connectivity:
    """Each pin's net and each net's drivers, from the DEF's NETS and the cells' output pins."""

    def __init__(self, layout, outputs):
        self.masters = {name: master for name, master, *_ in layout.components}
        self.masters.update(layout.unplaced)
        self.pin_net = {}
        self.drivers = {}
        self.unknown = set()
        self.clocks = {}
        for net, pins in layout.nets.items():
            if net.endswith(" layers"):
                continue
            drivers = []
            for component, pin in pins:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    if layout.pin_directions.get(pin) == "INPUT":
                        drivers.append((component, pin))
                elif self.masters.get(component) in outputs:
                    if pin in outputs[self.masters[component]]:
                        drivers.append((component, pin))
                else:
                    self.unknown.add(self.masters.get(component, component))
            self.drivers[net] = drivers

    def source(self, net, through_gates=False):
        """The first driver behind buffers and inverters (and clock gates), and the inversions on the way."""
        inversions = 0
        visited = set()
        while net is not None and len(self.drivers.get(net, [])) == 1:
            component, pin = self.drivers[net][0]
            master = self.masters.get(component, "")
            if component == "PIN":
                return (component, pin), inversions
            if component in visited:
                return None, inversions
            visited.add(component)
            if INVERTER.match(master):
                inversions += 1
                net = self.pin_net.get((component, "A"))
            elif BUFFER.match(master):
                net = self.pin_net.get((component, "A"))
            elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin_net.get((component, "CLK"))
            else:
                return (component, pin), inversions
        return None, inversions

    def clock(self, component, pin):
        """Clock port and edge (1 for falling) at a clock pin, or None."""
        net = self.pin_net.get((component, pin))
        if net not in self.clocks:
            source, inversions = self.source(net, through_gates=True)
            found = source and source[0] == "PIN" and source[1] in CLOCK_PORTS
            self.clocks[net] = (source[1], inversions % 2) if found else None
        clock = self.clocks[net]
        if clock and pin == "CLK_N":
            clock = (clock[0], 1 - clock[1])
        return clock

    def flop_clock(self, flop):
        return self.clock(flop, "CLK_N" if (flop, "CLK_N") in self.pin_net else "CLK")

    def chain(self, index):
        """Walks from scan_out back to scan_in. Gives the flops and latches in shift order, the
        inversions and the reason for a stop, if any."""
        members = []
        inversions = 0
        visited = set()
        where = f"PIN scan_out[{index}]"
        net = self.pin_net.get(("PIN", f"scan_out[{index}]"))
        fault = None
        while fault is None:
            if net is None:
                fault = f"scan chain {index} is open at {where}"
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                fault = f"scan chain {index} net {net} has {len(drivers)} drivers"
                break
            component, pin = drivers[0]
            if component == "PIN":
                if pin != f"scan_in[{index}]":
                    fault = f"scan chain {index} starts at {pin}, not scan_in[{index}]"
                break
            if component in visited:
                fault = f"scan chain {index} loops at {component}"
                break
            visited.add(component)
            master = self.masters[component]
            if BUFFER.match(master):
                through = "A"
            elif INVERTER.match(master):
                inversions += 1
                through = "A"
            elif LOCKUP.match(master):
                members.append(("lockup", component))
                through = "D"
            elif SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
                # Q_N counts as one more inversion
                inversions += pin == "Q_N"
                members.append(("flop", component))
                through = "SCD"
            else:
                fault = f"scan chain {index} passes through {component} {pin} ({master})"
                break
            where = f"{component} {through}"
            net = self.pin_net.get((component, through))
        members.reverse()
        return members, inversions, fault


def farthest(clusters):
    """Each cluster as the four corner terms that give its farthest member from any point."""
    terms = []
    for members in clusters:
        terms.append((min(x + y for x, y in members), min(x - y for x, y in members),
                      min(-x + y for x, y in members), min(-x - y for x, y in members)))
    return terms


def reach(point, terms):
    """Manhattan distance from a point to the farthest member of its nearest cluster."""
    x, y = point
    best = None
    for plus_plus, plus_minus, minus_plus, minus_minus in terms:
        distance = max(x + y - plus_plus, x - y - plus_minus, -x + y - minus_plus, -x - y - minus_minus)
        if best is None or distance < best:
            best = distance
    return best


def spare_reach(layout, sizes, config, check, notes):
    """Every cell within SPARE_REACH of a whole kit, every register of a spare flop and
    every point of the rows of a spare buffer."""
    limit = float(config["SPARE_REACH"])
    kit = {"sky130_fd_sc_hd__conb_1": 1}
    for entry in config["SPARE_CELLS"].split():
        kind, count = entry.split(":")
        kit["sky130_fd_sc_hd__" + kind] = int(count)
    buffer_master = "sky130_fd_sc_hd__" + config["SPARE_BUFFER"]
    clusters = {}
    cells = []
    registers = []
    for name, master, _, x, y, _ in layout.components:
        if master not in sizes or master == config["SRAM_NAME"] or PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        found = SPARE.match(name)
        if found:
            clusters.setdefault(found.group(1), []).append((master, centre))
            continue
        cells.append((name, centre))
        if REGISTER.match(master):
            registers.append((name, centre))
    whole = []
    for cluster, members in sorted(clusters.items()):
        counts = {}
        for master, _ in members:
            counts[master] = counts.get(master, 0) + 1
        short = sorted(master for master, count in kit.items() if counts.get(master, 0) < count)
        check(not short, f"spare cluster {cluster} lacks {', '.join(short)}", "floorplan-spares")
        if not short:
            whole.append([centre for _, centre in members])
    flops = [[centre] for members in clusters.values() for master, centre in members if REGISTER.match(master)]
    buffers = [[centre] for members in clusters.values() for master, centre in members if master == buffer_master]
    check(whole and flops and buffers, "no whole spare cluster, spare flop or spare buffer", "floorplan-spares")
    if not (whole and flops and buffers):
        return

    points = []
    for x, y, count in layout.rows:
        steps = max(1, int(count * 0.46 // ROW_SAMPLE))
        points += [(x + (index + 0.5) * count * 0.46 / steps, y + ROW_HEIGHT / 2) for index in range(steps)]
    targets = [
        ("cell", "a whole spare kit", cells, farthest(whole)),
        ("register", "a spare flop", registers, farthest(flops)),
        ("row point", "a spare buffer", [(f"({x:.1f}, {y:.1f})", (x, y)) for x, y in points], farthest(buffers)),
    ]
    for kind, what, items, terms in targets:
        worst = (-1.0, None)
        misses = 0
        for name, centre in items:
            distance = reach(centre, terms)
            misses += distance > limit
            if distance > worst[0]:
                worst = (distance, name)
        notes.append(f"every {kind} within {worst[0]:.1f} um of {what} ({len(items)} checked, farthest {worst[1]})")
        check(not misses, f"{misses} of {len(items)} {kind}s lie more than {limit:g} um from {what}, "
              f"farthest {worst[1]} at {worst[0]:.1f} um", "floorplan-spares")
    notes.append(f"{len(whole)} whole spare clusters of {len(clusters)}")


def clock_name(clock):
    return "no clock" if clock is None else clock[0] + (" falling" if clock[1] else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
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
        sides = {
            "west": west_x0 - layout.die[0],
            "east": layout.die[2] - east_x1,
        }
        for side, width in sides.items():
            check(width >= SIDE_ROUTING, f"{side} routing strip is {width:.2f} um, under {SIDE_ROUTING}",
                  "floorplan-channels")
        widths = {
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

    # spare cells
    spare_reach(layout, sizes, config, check, notes)

    # signal routing layers
    for name, layers in layout.nets.items():
        if name.endswith(" layers"):
            for layer in layers:
                check(METAL.get(layer, 0) <= TOP_SIGNAL_LAYER, f"net {name[:-7]} is routed on {layer}", "floorplan-layers")

    # scan flops
    masters = {name: master for name, master, *_ in layout.components}
    # Spare flops (spare_*) stay out of the chains for metal-only changes.
    plain = sorted({m for n, m in masters.items() if PLAIN_FLOP.match(m) and not n.startswith("spare_")})
    check(not plain, f"flops without scan: {plain}", "floorplan-scan")
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    check(scan_flops, "no scan flops in the design", "floorplan-scan")
    connectivity = Connectivity(layout, read_lef_outputs(args.lef))
    check(not connectivity.unknown, f"cells without LEF pins: {', '.join(sorted(connectivity.unknown)[:5])}",
          "floorplan-scan")

    # ports
    for side in ("scan_in", "scan_out"):
        found = sorted(name for name, *_ in layout.pins if re.match(side + r"(\[\d+\])?$", name))
        expected = sorted(f"{side}[{index}]" for index in range(SCAN_CHAINS))
        check(found == expected, f"scan ports {found}, expected {expected}", "floorplan-scan")

    # clock of every scan flop
    clocks = {flop: connectivity.flop_clock(flop) for flop in scan_flops}
    unclocked = sorted(flop for flop, clock in clocks.items() if clock is None)
    check(not unclocked, f"scan flops not clocked from {' or '.join(CLOCK_PORTS)}: {len(unclocked)}, "
          f"first {', '.join(unclocked[:3])}", "floorplan-scan")
    by_clock = {}
    for clock in clocks.values():
        if clock:
            by_clock[clock_name(clock)] = by_clock.get(clock_name(clock), 0) + 1
    notes.append("scan flops by clock " + ", ".join(f"{name} {count}" for name, count in sorted(by_clock.items())))

    # A flop that shifts its own Q would hide a missing link from the walk.
    holding = []
    for flop in scan_flops:
        source, _ = connectivity.source(connectivity.pin_net.get((flop, "SCD")))
        if source and source[0] == flop:
            holding.append(flop)
    check(not holding, f"scan flops taking their own Q on SCD: {len(holding)}, first {', '.join(sorted(holding)[:3])}",
          "floorplan-scan")

    # chains, walked back from scan_out
    chains = {}
    lengths = []
    complete = []
    lockup_count = 0
    for index in range(SCAN_CHAINS):
        members, inversions, fault = connectivity.chain(index)
        check(fault is None, fault, "floorplan-scan")
        flops = [name for kind, name in members if kind == "flop"]
        for flop in flops:
            chains.setdefault(flop, []).append(index)
        lengths.append(len(flops))
        lockup_count += len(members) - len(flops)
        if fault:
            continue
        complete.append(len(flops))
        check(inversions % 2 == 0, f"scan chain {index} inverts its data, inversions: {inversions}", "floorplan-scan")

        # lockup latches
        previous = None
        latches = []
        for kind, name in members:
            if kind == "lockup":
                latches.append(name)
                continue
            if previous is None:
                for latch in latches:
                    failures.append(("floorplan-scan",
                                     f"lockup latch {latch} on scan chain {index} comes before its first flop"))
            elif clocks[previous] and clocks[name]:
                launch, capture = clocks[previous], clocks[name]
                if launch[0] == capture[0]:
                    for latch in latches:
                        failures.append(("floorplan-scan", f"lockup latch {latch} on scan chain {index} sits between "
                                                           f"two {launch[0]} flops {previous} and {name}"))
                elif len(latches) != 1:
                    count = f"with {len(latches)} lockup latches" if latches else "without a lockup latch"
                    failures.append(("floorplan-scan", f"scan chain {index} passes from {previous} ({launch[0]}) to "
                                                       f"{name} ({capture[0]}) {count}"))
                else:
                    gate = connectivity.clock(latches[0], "GATE_N")
                    check(gate == launch, f"lockup latch {latches[0]} on scan chain {index} is gated by "
                          f"{clock_name(gate)}, not by {clock_name(launch)} of {previous}", "floorplan-scan")
            previous = name
            latches = []
        for latch in latches:
            failures.append(("floorplan-scan",
                             f"lockup latch {latch} on scan chain {index} comes after its last flop"))

        # A synchronizer's first stage may go metastable, so it must not be
        # the flop that the tester reads first.
        if flops:
            source, _ = connectivity.source(connectivity.pin_net.get((flops[-1], "D")))
            check(not (source and source[0] == "PIN" and source[1] in RESET_PORTS),
                  f"scan chain {index} ends on {flops[-1]}, whose D comes from {source and source[1]}",
                  "floorplan-scan")

    # membership
    shared = sorted(flop for flop, indices in chains.items() if len(indices) > 1)
    check(not shared, f"scan flops on more than one chain: {len(shared)}, first {', '.join(shared[:3])}",
          "floorplan-scan")
    loose = sorted(scan_flops - set(chains))
    check(not loose, f"scan flops on no chain: {len(loose)}, first {', '.join(loose[:3])}", "floorplan-scan")
    check(not complete or max(complete) - min(complete) <= 1, f"scan chain lengths {lengths} differ by more than one",
          "floorplan-scan")
    notes.append(f"scan chain lengths {lengths}, lockup latches: {lockup_count}")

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
