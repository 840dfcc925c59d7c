#!/usr/bin/env python3
"""Route some nets of a routed DEF while every other wire stays as it is.

hold: writes a scratch DEF in which every net but the listed ones is a
special net, its wires turned into fixed special wires of the same shapes,
so that a router routes the listed nets alone and moves nothing else.

splice: copies the listed nets' wiring from the routed scratch DEF into the
DEF that the scratch DEF was made from.

shorts: lists the shorts of the router's violation report that touch a
listed net, and fails if there is one.
"""

import argparse
import re
import sys


def layer_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            routing = False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def split_sections(lines):
    """Index of the NETS and SPECIALNETS sections."""
    spans = {}
    for index, line in enumerate(lines):
        word = line.split(" ", 1)[0].strip()
        if word in ("NETS", "SPECIALNETS") and line.startswith(word):
            spans[word] = [index, None]
        if line.startswith("END NETS"):
            spans["NETS"][1] = index
        if line.startswith("END SPECIALNETS"):
            spans["SPECIALNETS"][1] = index
    return spans


def net_entries(lines, start, end):
    """(name, text) of each net between a section's header and its END."""
    entries = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            name = text.split()[1]
            entries.append((name, text))
            current = []
    if current:
        raise SystemExit("def_hold_nets: unterminated net entry")
    return entries


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def special_wiring(text, widths):
    """Regular wiring of one net as special wiring segments of the same shapes."""
    match = re.search(r"\+ ROUTED (.*?);\s*$", text, re.S)
    if not match:
        return []
    segments = []
    for part in re.split(r"\bNEW\b", match.group(1)):
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer = tokens[0]
        width = widths[layer]
        index = 1
        points = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                last = (x, y)
                points.append((x, y, extension))
                continue
            if token == "RECT":
                values = []
                index += 2
                while tokens[index] != ")":
                    values.append(int(tokens[index]))
                    index += 1
                index += 1
                x0, y0 = last[0] + values[0], last[1] + values[1]
                x1, y1 = last[0] + values[2], last[1] + values[3]
                # The size grows to a multiple of ten units, since a special
                # wire's width must be even and its edges on the 5 nm grid.
                if x1 - x0 >= y1 - y0:
                    size = -(-(y1 - y0) // 10) * 10
                    segments.append("%s %d ( %d %d ) ( %d %d )" % (layer, size, x0, y0 + size // 2, x1, y0 + size // 2))
                else:
                    size = -(-(x1 - x0) // 10) * 10
                    segments.append("%s %d ( %d %d ) ( %d %d )" % (layer, size, x0 + size // 2, y0, x0 + size // 2, y1))
                continue
            if token == "VIRTUAL":
                raise SystemExit("def_hold_nets: VIRTUAL points are not handled")
            if token == "MASK":
                raise SystemExit("def_hold_nets: MASK is not handled")
            # a via at the last point
            segments.append("%s 0 ( %d %d ) %s" % (layer, last[0], last[1], token))
            index += 1
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if x0 == x1:
                low, high = (y0, y1) if y0 <= y1 else (y1, y0)
                low_extension, high_extension = (e0, e1) if y0 <= y1 else (e1, e0)
                segments.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, x0, low - low_extension, x0,
                                                              high + high_extension))
            elif y0 == y1:
                low, high = (x0, x1) if x0 <= x1 else (x1, x0)
                low_extension, high_extension = (e0, e1) if x0 <= x1 else (e1, e0)
                segments.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, low - low_extension, y0,
                                                              high + high_extension, y0))
            else:
                raise SystemExit("def_hold_nets: a diagonal wire")
    return segments


def hold(args):
    lines = open(args.def_path).readlines()
    widths = layer_widths(args.tech_lef)
    changed = set(open(args.nets).read().split())
    spans = split_sections(lines)
    nets = net_entries(lines, spans["NETS"][0], spans["NETS"][1])
    special = net_entries(lines, spans["SPECIALNETS"][0], spans["SPECIALNETS"][1])
    found = {name for name, _ in nets}
    missing = changed - found
    if missing:
        raise SystemExit("def_hold_nets: nets not in the DEF: %s" % " ".join(sorted(missing)))
    kept = []
    held = []
    for name, text in nets:
        if name in changed:
            kept.append(re.sub(r"\s*\+ ROUTED .*?;\s*$", " ;\n", text, flags=re.S))
            continue
        head = re.split(r"\+ ROUTED", text)[0].rstrip().rstrip(";").rstrip()
        segments = special_wiring(text, widths)
        if segments:
            held.append(head + "\n      + ROUTED " + "\n      NEW ".join(segments) + " ;\n")
        else:
            held.append(head + " ;\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines[:spans["SPECIALNETS"][0]])
        handle.write("SPECIALNETS %d ;\n" % (len(special) + len(held)))
        handle.writelines(text for _, text in special)
        handle.writelines(held)
        handle.write("END SPECIALNETS\n")
        handle.writelines(lines[spans["SPECIALNETS"][1] + 1:spans["NETS"][0]])
        handle.write("NETS %d ;\n" % len(kept))
        handle.writelines(kept)
        handle.writelines(lines[spans["NETS"][1]:])
    print("def_hold_nets: %d nets held as special wiring, %d left to route" % (len(held), len(kept)))


def splice(args):
    changed = set(open(args.nets).read().split())
    routed_lines = open(args.routed).readlines()
    spans = split_sections(routed_lines)
    routed = {name: text for name, text in net_entries(routed_lines, spans["NETS"][0], spans["NETS"][1])
              if name in changed}
    # A net left with one pin, such as the tie net of a spare group whose
    # only buffer was taken, has nothing to route and goes out without wires.
    single = sorted(name for name in routed if "+ ROUTED" not in routed[name]
                    and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[name].split("+")[0])) < 2)
    unrouted = sorted(name for name in changed
                      if name not in single and (name not in routed or "+ ROUTED" not in routed[name]))
    if unrouted:
        raise SystemExit("def_hold_nets: not routed: %s" % " ".join(unrouted))
    if single:
        print("def_hold_nets: %d nets of one pin need no route: %s" % (len(single), " ".join(single)))
    lines = open(args.def_path).readlines()
    spans = split_sections(lines)
    nets = net_entries(lines, spans["NETS"][0], spans["NETS"][1])
    with open(args.out, "w") as handle:
        handle.writelines(lines[:spans["NETS"][0] + 1])
        for name, text in nets:
            handle.write(routed[name] if name in changed else text)
        handle.writelines(lines[spans["NETS"][1]:])
    print("def_hold_nets: %d nets spliced" % len(routed))


def shorts(args):
    changed = set(open(args.nets).read().split())
    found = []
    kind = None
    for line in open(args.drc):
        words = line.split()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif words and words[0] == "srcs:" and kind and "Short" in kind:
            nets = {word[4:] for word in words[1:] if word.startswith("net:")}
            if nets & changed:
                found.append("%s: %s" % (kind, " ".join(sorted(nets))))
    for short in sorted(set(found)):
        print("def_hold_nets: %s" % short)
    print("def_hold_nets: %d shorts on the changed nets" % len(found))
    return 1 if found else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["hold", "splice", "shorts"])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--drc", help="shorts: the router's violation report")
    parser.add_argument("--nets", required=True, help="the nets to route, one a line")
    parser.add_argument("--tech-lef")
    parser.add_argument("--routed", help="splice: the routed scratch DEF")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.mode == "shorts":
        return shorts(args)
    if not args.def_path or not args.out:
        parser.error("hold and splice need --def and --out")
    if args.mode == "hold":
        hold(args)
    else:
        splice(args)


if __name__ == "__main__":
    sys.exit(main())
