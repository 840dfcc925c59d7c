#!/usr/bin/env python3
"""Routed signal nets that run much longer than their pins' bounding box, and where they pass."""

import argparse
import bisect
import os
import sys

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def transform(x, y, orient, width, height):
    """A point of a master placed with its lower left corner at the origin."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def read_lef(paths):
    """Masters with their size, pins' centres and outputs, and the layer and via names."""
    masters = {}
    layers, vias = set(), set()
    for path in paths:
        master = pin = block = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if master is None:
                if key == "MACRO":
                    master = {"size": (0.0, 0.0), "block": False, "pins": {}, "outputs": set()}
                    masters[words[1]] = master
                    name = words[1]
                elif key in ("UNITS", "PROPERTYDEFINITIONS") and block is None:
                    block = key
                elif key in ("LAYER", "VIA", "VIARULE", "SITE") and block is None:
                    block = words[1]
                    if key == "LAYER":
                        layers.add(words[1])
                    elif key == "VIA":
                        vias.add(words[1])
                elif key == "END" and len(words) > 1 and words[1] == block:
                    block = None
            elif key == "END" and len(words) > 1 and words[1] == name and pin is None:
                master = None
            elif key == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
            elif key == "DIRECTION" and pin and words[1] in ("OUTPUT", "INOUT"):
                master["outputs"].add(pin)
            elif key in ("RECT", "POLYGON") and pin:
                numbers = [float(v) for v in words[1:] if v[0].isdigit() or v[0] in "-."]
                box[0] = min(box[0], *numbers[0::2])
                box[1] = min(box[1], *numbers[1::2])
                box[2] = max(box[2], *numbers[0::2])
                box[3] = max(box[3], *numbers[1::2])
            elif key == "END" and len(words) > 1 and pin and words[1] == pin:
                if box[0] <= box[2]:
                    master["pins"][pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                pin = None
    return masters, layers, vias


def section(text, name, required=True):
    start = text.find("\n%s " % name)
    if start < 0:
        if required:
            raise DefError(f"no {name} section")
        return "", 0
    head_end = text.index(";", start)
    end = text.find("\nEND %s" % name, head_end)
    if end < 0:
        raise DefError(f"{name} section has no END {name}")
    count = int(text[start:head_end].split()[1])
    return text[head_end + 1:end], count


def entries(body, name, count):
    found = [entry.split() for entry in body.split(";")]
    found = [words for words in found if words]
    for words in found:
        if words[0] != "-":
            raise DefError(f"{name} entry does not start with '-': {' '.join(words[:8])}")
    if len(found) != count:
        raise DefError(f"{name} declares {count} entries and holds {len(found)}")
    return found


def parse_route(words, start, net, layers, vias):
    """Wire segments of one ROUTED or NEW statement, and the index after it."""
    segments = []
    i = start + 1
    last = None
    via_allowed = virtual = False
    try:
        if words[start] not in layers:
            raise ValueError
        if words[i] == "TAPER":
            i += 1
        elif words[i] in ("TAPERRULE", "STYLE"):
            i += 2
        while i < len(words) and words[i] not in ("NEW", "+"):
            word = words[i]
            if word == "(":
                close = words.index(")", i)
                if close - i not in (3, 4):
                    raise ValueError
                x = last[0] if words[i + 1] == "*" else int(words[i + 1])
                y = last[1] if words[i + 2] == "*" else int(words[i + 2])
                if last is not None and not virtual:
                    segments.append((last[0], last[1], x, y))
                last = (x, y)
                via_allowed, virtual = True, False
                i = close + 1
            elif word == "RECT" and via_allowed:
                if words[i + 1] != "(" or words[i + 6] != ")":
                    raise ValueError
                for value in words[i + 2:i + 6]:
                    int(value)
                via_allowed = False
                i += 7
            elif word == "VIRTUAL":
                virtual = True
                i += 1
            elif word == "MASK":
                int(words[i + 1])
                i += 2
            elif word in vias and via_allowed:
                via_allowed = False
                i += 2 if i + 1 < len(words) and words[i + 1] in ORIENTS else 1
            else:
                raise ValueError
        if last is None:
            raise ValueError
    except (ValueError, IndexError, TypeError):
        end = i
        while end < len(words) and words[end] not in ("NEW", "+"):
            end += 1
        raise DefError(f"net {net}: unparsable routing statement '{' '.join(words[start - 1:end])}'")
    return segments, i


def parse_def(path, masters):
    text = open(path).read()
    units = 1000
    at = text.find("UNITS DISTANCE MICRONS")
    if at >= 0:
        units = int(text[at:text.index(";", at)].split()[3])
    at = text.find("\nDIEAREA")
    if at < 0:
        raise DefError("no DIEAREA")
    numbers = [int(v) for v in text[at:text.index(";", at)].replace("(", " ").replace(")", " ").split()[1:]]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    # components and their pins' centres
    body, count = section(text, "COMPONENTS")
    components = {}
    macros = []
    for words in entries(body, "COMPONENTS", count):
        name, master_name = words[1], words[2]
        for key in ("PLACED", "FIXED", "FIRM"):
            if key in words:
                k = words.index(key)
                x, y, orient = int(words[k + 2]), int(words[k + 3]), words[k + 5]
                break
        else:
            components[name] = None
            continue
        components[name] = (master_name, x, y, orient)
        master = masters.get(master_name)
        if master and master["block"]:
            width, height = master["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, x, y, x + round(width * units), y + round(height * units)))

    # block pins at their shapes' centres
    body, count = section(text, "PINS", required=False)
    ports = {}
    for words in entries(body, "PINS", count) if body else []:
        place = [k for k in ("PLACED", "FIXED", "FIRM") if k in words]
        if not place:
            continue
        k = words.index(place[0])
        x, y, orient = int(words[k + 2]), int(words[k + 3]), words[k + 5]
        dx = dy = 0
        if "LAYER" in words:
            k = words.index("(", words.index("LAYER"))
            box = [int(words[k + j]) for j in (1, 2, 5, 6)]
            dx, dy = transform((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, orient, 0, 0)
        ports[words[1]] = (x + dx, y + dy, "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "INPUT")

    body, count = section(text, "VIAS", required=False)
    vias = {words[1] for words in entries(body, "VIAS", count)} if body else set()

    body, count = section(text, "NETS")
    return units, die, components, macros, ports, vias, entries(body, "NETS", count)


def read_net(words, components, masters, ports, units, layers, vias):
    """Name, use, pins with positions and driver flags, and wire segments of one NETS entry."""
    name = words[1]
    pins = []
    use = "SIGNAL"
    segments = []
    i = 2
    while i < len(words) and words[i] == "(":
        close = words.index(")", i)
        instance, pin = words[i + 1], words[i + 2]
        if instance == "PIN":
            if pin not in ports:
                raise DefError(f"net {name}: block pin {pin} is not in PINS")
            x, y, driver = ports[pin]
            pins.append(("PIN", pin, "", x, y, driver))
        elif instance == "*":
            pass
        else:
            if instance not in components:
                raise DefError(f"net {name}: pin {pin} names an unknown component {instance}")
            if components[instance] is None:
                raise DefError(f"net {name}: component {instance} is not placed")
            master_name, x0, y0, orient = components[instance]
            master = masters.get(master_name)
            if master is None:
                raise DefError(f"net {name}: master {master_name} of {instance} is in none of the LEF files")
            if pin not in master["pins"]:
                raise DefError(f"net {name}: master {master_name} has no pin {pin}")
            width, height = master["size"]
            dx, dy = transform(*master["pins"][pin], orient, width, height)
            pins.append((instance, pin, master_name, x0 + dx * units, y0 + dy * units, pin in master["outputs"]))
        i = close + 1
    while i < len(words):
        if words[i] != "+":
            raise DefError(f"net {name}: unexpected '{words[i]}'")
        key = words[i + 1] if i + 1 < len(words) else ""
        i += 2
        if key == "USE":
            use = words[i]
        if key in ROUTE_KEYWORDS:
            found, i = parse_route(words, i, name, layers, vias)
            segments += found
            while i < len(words) and words[i] == "NEW":
                found, i = parse_route(words, i + 1, name, layers, vias)
                segments += found
        else:
            while i < len(words) and words[i] != "+":
                i += 1
    return name, use, pins, segments


class Regions:
    """Die split by the macros' columns and rows into labelled cells."""

    def __init__(self, die, macros, mouth, units):
        columns = sorted({(x0, x1) for _, x0, _, x1, _ in macros})
        if len(columns) != 2:
            raise DefError(f"macros stand in {len(columns)} columns, not two")
        rows = sorted({(y0, y1) for _, _, y0, _, y1 in macros})
        for column in columns:
            if sorted((y0, y1) for _, x0, y0, x1, y1 in macros if (x0, x1) == column) != rows:
                raise DefError("the two macro columns do not have the same rows")
        (west0, west1), (east0, east1) = columns
        self.spine = (west1, east0)
        self.middles = [(y0 + y1) / 2 for y0, y1 in rows]
        self.passages = [(low, high, name) for low, high, name in
                         ((die[0], west0, "west strip"), (west1, east0, "spine"), (east1, die[2], "east strip"))
                         if high > low]
        mouth = round(mouth * units)
        self.xs = [die[0], west0, max(west0, west1 - mouth), west1, east0, min(east1, east0 + mouth), east1]
        self.ys = [die[1]]
        for y0, y1 in rows:
            self.ys += [y0, y1]
        self.labels = {}
        names = {(x0, y0): name for name, x0, y0, _, _ in macros}
        for yi in range(len(self.ys)):
            if yi % 2:
                row = yi // 2 + 1
                west = f"over {names[(west0, rows[row - 1][0])]}"
                east = f"over {names[(east0, rows[row - 1][0])]}"
                band = [f"west strip beside row {row}", west, west, f"spine beside row {row}", east, east,
                        f"east strip beside row {row}"]
            else:
                channel = f"channel {yi // 2}{yi // 2 + 1}"
                band = [f"{channel} west", f"{channel} west", f"{channel} west mouth", f"spine at {channel}",
                        f"{channel} east mouth", f"{channel} east", f"{channel} east"]
            for xi, label in enumerate(band):
                self.labels[(xi, yi)] = label

    def way_round(self, box, hpwl, units):
        """Rows between the pins, and the HPWL of a route that passes them in the nearest spine or strip.

        The detour is exact for two pins and an estimate for more.
        """
        crossed = [row for row, middle in enumerate(self.middles, start=1)
                   if box[1] * units < middle < box[3] * units]
        if not crossed:
            return crossed, hpwl, None
        distance, name = min((max(0, low / units - box[2], box[0] - high / units), name)
                             for low, high, name in self.passages)
        return crossed, hpwl + 2 * distance, name

    def cell(self, x, y):
        # A wire on a macro's edge is counted outside the macro.
        xi = max(bisect.bisect_right(self.xs, x) - 1, 0)
        yi = max(bisect.bisect_right(self.ys, y) - 1, 0)
        if xi in (1, 4) and x == self.xs[xi]:
            xi -= 1
        if yi % 2 and y == self.ys[yi]:
            yi -= 1
        return xi, yi

    def split(self, segments, units):
        """Length of the segments in each labelled cell."""
        lengths = {}
        for x0, y0, x1, y1 in segments:
            legs = [(x0, y0, x1, y0), (x1, y0, x1, y1)] if x0 != x1 and y0 != y1 else [(x0, y0, x1, y1)]
            for a, b, c, d in legs:
                horizontal = b == d
                low, high = (min(a, c), max(a, c)) if horizontal else (min(b, d), max(b, d))
                cuts = self.xs if horizontal else self.ys
                k = max(bisect.bisect_right(cuts, low) - 1, 0)
                while low < high:
                    edge = cuts[k + 1] if k + 1 < len(cuts) else high
                    step = min(high, edge) - low
                    if step > 0:
                        xi, yi = (k, self.cell(a, b)[1]) if horizontal else (self.cell(a, b)[0], k)
                        label = self.labels[(xi, yi)]
                        lengths[label] = lengths.get(label, 0) + step / units
                    low = max(low, edge)
                    k += 1
        return sorted(lengths.items(), key=lambda item: -item[1])


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[
        os.environ.get("TECH_LEF", os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")),
        os.environ.get("SC_LEF", os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")),
        os.environ.get("SRAM_LEF", os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/lef/"
                                                "sky130_sram_2kbyte_1rw1r_32x512_8.lef"))])
    parser.add_argument("--min-length", type=float, default=500.0, help="um")
    parser.add_argument("--ratio", type=float, default=2.0)
    parser.add_argument("--mouth", type=float, default=50.0, help="um from the spine that count as a channel mouth")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--out", help="file for the full list")
    args = parser.parse_args()

    masters, layers, vias = read_lef(args.lef)
    if not layers:
        sys.exit("detours: no layers in the LEF files; the technology LEF must be among them")
    try:
        units, die, components, macros, ports, def_vias, nets = parse_def(args.def_file, masters)
        vias |= def_vias
        regions = Regions(die, macros, args.mouth, units)
        found = []
        total = diagonal = 0
        for words in nets:
            name, use, pins, segments = read_net(words, components, masters, ports, units, layers, vias)
            if use in ("POWER", "GROUND") or not segments:
                continue
            length = sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in segments) / units
            diagonal += sum(1 for x0, y0, x1, y1 in segments if x0 != x1 and y0 != y1)
            total += 1
            xs = [p[3] for p in pins] or [0]
            ys = [p[4] for p in pins] or [0]
            box = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            hpwl = box[2] - box[0] + box[3] - box[1]
            if length > args.min_length and length > args.ratio * hpwl:
                found.append((name, use, pins, segments, length, hpwl, box))
    except DefError as error:
        sys.exit(f"detours: {args.def_file}: {error}")

    found.sort(key=lambda net: net[4] - net[5], reverse=True)
    lines = []
    round_about = 0
    for name, use, pins, segments, length, hpwl, box in found:
        drivers = [p for p in pins if p[5]]
        driver = ", ".join(f"{p[0]} {p[1]}" + (f" ({p[2]})" if p[2] else "") for p in drivers) or "none"
        ratio = f"{length / hpwl:.1f}" if hpwl > 0 else "inf"
        passes = ", ".join(f"{label} {value:.1f}" for label, value in regions.split(segments, units) if value >= 0.5)
        crossed, way, passage = regions.way_round(box, hpwl, units)
        if crossed:
            rows = ", ".join(str(row) for row in crossed)
            past = f"  crosses row{'s' if len(crossed) > 1 else ''} {rows}, {way:.1f} um at least by the {passage}"
        else:
            past = "  crosses no macro row"
        round_about += length > args.ratio * way
        lines.append([f"{name}" + (" [clock]" if use == "CLOCK" else ""),
                      f"  length {length:.1f} um, HPWL {hpwl:.1f} um, ratio {ratio}, "
                      f"box ({box[0]:.1f} {box[1]:.1f}) ({box[2]:.1f} {box[3]:.1f})",
                      f"  driver {driver}, {len(pins) - len(drivers)} loads",
                      past,
                      f"  passes {passes}"])

    west1, east0 = (v / units for v in regions.spine)
    head = [f"detours: {args.def_file}",
            f"detours: {len(macros)} macros in two columns of {len(macros) // 2}, spine {west1:.2f} to {east0:.2f} um, "
            f"mouth {args.mouth:g} um either side of it",
            f"detours: {total} routed signal and clock nets, listed when over {args.min_length:g} um and "
            f"{args.ratio:g} x HPWL, worst extra wire first"]
    if diagonal:
        head.append(f"detours: {diagonal} diagonal segments counted as their two legs")
    worst = ", ".join(f"{net[0]} {net[4]:.0f} um ({net[4] / net[5]:.1f} x)" if net[5] > 0 else f"{net[0]} {net[4]:.0f} um"
                      for net in found[:3])
    summary = (f"detours: {len(found)} nets, {sum(net[4] for net in found):.1f} um of wire, "
               f"{round_about} of them also over {args.ratio:g} x their way past the macro rows"
               + (f", worst {worst}" if found else ""))
    print("\n".join(head))
    for block in lines[:args.top]:
        print("\n".join(block))
    if len(lines) > args.top:
        print(f"detours: {len(lines) - args.top} more" + (f" in {args.out}" if args.out else ""))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(head + [line for block in lines for line in block] + [summary]) + "\n")
    print(summary)


if __name__ == "__main__":
    main()
