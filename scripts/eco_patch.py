#!/usr/bin/env python3
"""Metal-only functional patch of a routed netlist, built from spare cells.

The routed netlist and the netlist synthesized from the changed RTL are
simulated from the same leaf values (register outputs by instance name,
ports, macro outputs). Every register data pin, macro input and output port
whose fan-in cone differs is a changed point. Each one's new function is then
built from nets that the routed netlist already has, found by their
simulated values, and the few gates that are still missing are mapped onto
the spare cells' kinds and given spares from the nearest clusters. A new
register takes a spare flop of its kind.

The plan is checked by simulating the patched routed netlist against the
synthesized one on fresh values before it is written. Equivalence is proved
later by sign-off on the routed result.
"""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

ALL_ONES = np.uint64(2**64 - 1)
# a patch farther than this from the pin that it drives ends in a spare buffer
BUFFER_REACH = 100
# A patch reads an existing net directly when the net has a pin within
# LOCAL_REACH of the patch's cluster, or when the net's routed wire and the
# new branch together stay within DRIVE_REACH um for each unit of its
# driver's size (a nor2_2 drives 150 um at the slow corner within the slew
# limit, and a buf_4 about 300). Otherwise it reads the net through a spare
# buffer, taken where a free one stands nearest a pin of the net, so the
# net carries only that stub and the buffer drives the way to the patch.
LOCAL_REACH = 30
DRIVE_REACH = 75
# centres of two buffers closer than this in one row are taken for a pair
PAIR_REACH = 8.0
BIASES = [0.5, 0.5, 0.05, 0.95, 0.02, 0.98, 0.2, 0.8]
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}

# yosys gate -> spare kind, pin map
GATE_KINDS = {
    "$_NOT_": ("inv", {"A": "A", "Y": "Y"}),
    "$_BUF_": ("buf", {"A": "A", "Y": "X"}),
    "$_NAND_": ("nand2", {"A": "A", "B": "B", "Y": "Y"}),
    "$_NOR_": ("nor2", {"A": "A", "B": "B", "Y": "Y"}),
    "$_XOR_": ("xor2", {"A": "A", "B": "B", "Y": "X"}),
    "$_AOI3_": ("a21oi", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
    "$_MUX_": ("mux2", {"A": "A0", "B": "A1", "S": "S", "Y": "X"}),
}


class Leaves:
    """Random words for each leaf key, the same in every netlist."""

    def __init__(self, words, seed, held):
        self.words = words
        self.seed = seed
        self.held = held
        self.cache = {}
        self.outside = None
        self.alias = {}
        self.focus = None

    def __call__(self, key):
        key = self.alias.get(key, key)
        if self.focus is not None and key in self.focus[0] and key not in self.held:
            return self.focus[1](key)
        return self.raw(key)

    def raw(self, key):
        key = self.alias.get(key, key)
        if key in self.held:
            return np.full(self.words, ALL_ONES if self.held[key] else 0, np.uint64)
        salt = ""
        if self.outside is not None and key not in self.outside[0]:
            salt = self.outside[1]
        name = "%d:%s%s" % (self.seed, salt, key)
        if name not in self.cache:
            generator = np.random.default_rng(int(hashlib.sha256(name.encode()).hexdigest()[:15], 16))
            per = self.words // len(BIASES)
            parts = []
            for bias in BIASES:
                bits = generator.random((per, 64)) < bias
                parts.append(np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(per))
            self.cache[name] = np.concatenate(parts)
        return self.cache[name]


def focused(base, positions, examples, words, seed, flip=0.06):
    """Words near chosen vectors: each new vector copies a vector position
    of the base leaves, or with some weight one of the counterexamples, and
    flips each leaf with a small probability, so that rare conditions of a
    cone are well covered."""
    generator = np.random.default_rng(seed)
    count = words * 64
    picks = generator.choice(positions, size=count)
    chosen = generator.integers(0, max(len(examples), 1), size=count)
    from_example = generator.random(count) < (0.4 if examples else 0.0)
    cache = {}

    def value(key):
        if key not in cache:
            bits = np.unpackbits(base.raw(key).view(np.uint8), bitorder="little")[picks]
            for index, example in enumerate(examples):
                bits[from_example & (chosen == index)] = example.get(key, 0)
            bits ^= (generator.random(count) < flip).astype(np.uint8)
            cache[key] = np.packbits(bits, bitorder="little").view(np.uint64)
        return cache[key]
    return value


def cone_verilog(netlist, roots, prefix, held, alias, lines, inputs, done, override=None):
    """Assignments of the cones of some nets, with leaves as shared inputs.
    An override (instance, pin, wire) feeds that pin from another wire."""
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        name = prefix + sanitize(net)
        key = netlist.leaf_key(net)
        if key is not None:
            key = alias.get(key, key)
            if key in ("1'b0", "1'b1"):
                lines.append("  assign %s = %s;" % (name, key))
            elif key in held:
                lines.append("  assign %s = 1'b%d;" % (name, held[key]))
            else:
                inputs.add(sanitize(key))
                lines.append("  assign %s = %s;" % (name, "leaf_" + sanitize(key)))
            continue
        instance, pin = netlist.driver[net]
        cell, pins = netlist.instances[instance]
        function = netlist.cells[cell]["outputs"][pin]
        children = {}
        for input_pin in set(re.findall(r"[A-Za-z_]\w*", function)):
            if override and override[0] == instance and override[1] == input_pin:
                children[input_pin] = override[2]
                continue
            child = pins[input_pin][0] if pins.get(input_pin) else "1'b0"
            children[input_pin] = prefix + sanitize(child) if child not in ("1'b0", "1'b1") else child
            if child not in ("1'b0", "1'b1"):
                stack.append(child)
        text = function.replace("!", "~").replace("+", "|").replace("*", "&")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: children[m.group(1)], text)
        lines.append("  assign %s = %s;" % (name, text))


def sanitize(name):
    return re.sub(r"\W", "_", name)


def prove(old, new, point_net, expression, literal_nets, held, alias, yosys, new_leaf_nets, rectify=None):
    """SAT proof that the patched function equals the new cone; returns None
    when proved, else a counterexample as leaf values."""
    lines = []
    inputs = set()
    done_new = set()
    done_old = set()
    cone_verilog(new, [point_net], "n_", held, alias, lines, inputs, done_new)
    literal_names = {}
    for literal in expression_literals(expression, []):
        net = literal_nets[id(literal)]
        if net in new_leaf_nets:
            inputs.add(sanitize(new_leaf_nets[net]))
            literal_names[id(literal)] = "leaf_" + sanitize(new_leaf_nets[net])
        elif net in old.driver:
            cone_verilog(old, [net], "o_", held, alias, lines, inputs, done_old)
            literal_names[id(literal)] = "o_" + sanitize(net)
        else:
            raise SystemExit("eco_patch: literal net %s is not in the routed netlist" % net)
    if rectify is None:
        lines.append("  assign patched = %s;" % verilog_expression(expression, literal_names))
    else:
        # the patch feeds one input pin inside the old cone
        old_net, instance, pin = rectify
        lines.append("  assign rectified = %s;" % verilog_expression(expression, literal_names))
        cone_verilog(old, [old_net], "r_", held, alias, lines, inputs, set(), (instance, pin, "rectified"))
        lines.append("  assign patched = r_%s;" % sanitize(old_net))
    lines.append("  assign miter = patched ^ n_%s;" % sanitize(point_net))
    wires = sorted({line.split()[1] for line in lines if line.startswith("  assign ")} - {"patched", "miter"})
    if "rectified" in wires:
        wires.remove("rectified")
        wires.append("rectified")
    ports = ["leaf_" + name for name in sorted(inputs)]
    text = ["module miter(%s);" % ", ".join(ports + ["miter"])]
    text += ["  input %s;" % name for name in ports]
    text += ["  output miter;", "  wire patched;"]
    text += ["  wire %s;" % name for name in wires]
    text += lines + ["endmodule"]
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "miter.v")
        open(source, "w").write("\n".join(text) + "\n")
        result = subprocess.run([yosys, "-p", "read_verilog %s; prep -top miter; sat -prove miter 0 -show-inputs" % source],
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    output = result.stdout + result.stderr
    if result.returncode == 0 and "SUCCESS" in output:
        return None
    if "FAIL" not in output:
        open("/tmp/eco_miter_failed.v", "w").write("\n".join(text) + "\n")
        raise SystemExit("eco_patch: the SAT proof gave no answer:\n" + output[-2000:])
    example = {}
    for match in re.finditer(r"\\leaf_(\S+)\s+(\d+)\s+\S+\s+([01])", output):
        example[match.group(1)] = int(match.group(3))
    return example


def data_pins(netlist, instance):
    cell, pins = netlist.instances[instance]
    library = netlist.cells[cell]
    result = []
    for pin in library["inputs"]:
        if pin in CLOCK_PINS or pin in SCAN_PINS:
            continue
        width = library["widths"].get(pin, 1)
        result.extend([pin] if width == 1 else ["%s[%d]" % (pin, bit) for bit in range(width)])
    return result


def changed_points(old, new, old_values, new_values, ignored_ports):
    points = []
    old_by_name = {old.base_name(name): name for name in old.instances}
    for new_instance in sorted(new.instances):
        instance = old_by_name.get(new.base_name(new_instance), new_instance)
        if not new.is_sequential(new_instance):
            continue
        for pin in data_pins(new, new_instance):
            new_net = new.pin_net(new_instance, pin)
            if new_net is None:
                continue
            if instance not in old.instances:
                points.append({"instance": instance, "pin": pin, "new_net": new_net, "old_net": None})
                continue
            old_net = old.pin_net(instance, pin)
            if old_net is None or not np.array_equal(old_values[old_net], new_values[new_net]):
                points.append({"instance": instance, "pin": pin, "new_net": new_net, "old_net": old_net})
    for name, (direction, _) in new.ports.items():
        if direction != "output" or any(re.fullmatch(p, name) for p in ignored_ports):
            continue
        for bit in new.port_bits(name):
            if not np.array_equal(old_values[bit], new_values[bit]):
                points.append({"instance": "port", "pin": bit, "new_net": bit, "old_net": bit})
    return points


class Pool:
    """Nets of the routed netlist that a patch may read, by simulated value."""

    def __init__(self, names, values):
        self.names = names
        self.matrix = np.stack(values) if values else np.zeros((0, 1), np.uint64)

    def exact(self, target, care):
        """Indices equal to the target, and to its complement, on the care set."""
        difference = (self.matrix ^ target) & care
        positive = np.flatnonzero(~difference.any(axis=1))
        difference = (~self.matrix ^ target) & care
        negative = np.flatnonzero(~difference.any(axis=1))
        return positive, negative


class Solver:
    """Decomposition of a target function into AND, OR and XOR of pool nets.

    The search is depth first with a bound: wide near the top, where the
    choice matters most, and greedy below.
    """

    def __init__(self, pool, widths=(6, 4, 3, 2, 1, 1, 1, 1, 1)):
        self.pool = pool
        self.widths = widths

    def solve(self, target, care, xor_with=None):
        self.best = None
        self._search(target, care, 0, 0, [], xor_with)
        return self.best

    def _search(self, target, care, level, spent, stack, xor_with=None):
        """Extend the partial decomposition in stack; stack holds (kind, literal)."""
        if self.best is not None and spent >= self.best[0]:
            return
        ones = (target & care).any()
        zeros = (~target & care).any()
        if stack and (not ones and stack[-1][0] == "or" or not zeros and stack[-1][0] == "and"):
            # the last literal alone finishes the chain
            expression = stack[-1][1]
            for kind, literal in reversed(stack[:-1]):
                expression = (kind, literal, expression)
            self.best = (spent - 1, expression)
            return
        positive, negative = self.pool.exact(target, care)
        if len(positive) or len(negative):
            leaf = ("lit", list(positive), False) if len(positive) else ("lit", list(negative), True)
            expression = leaf
            for kind, literal in reversed(stack):
                expression = (kind, literal, expression)
            self.best = (spent, expression)
            return
        if level >= len(self.widths):
            return
        width = self.widths[level]
        matrix = self.pool.matrix
        candidates = []
        for negated in (False, True):
            literal = ~matrix if negated else matrix
            # target = literal AND rest: the literal is 1 wherever the target is
            covers = ~((target & ~literal & care).any(axis=1))
            if covers.any():
                gain = np.bitwise_count(~literal & care).sum(axis=1).astype(np.int64) * covers
                for index in np.argsort(-gain)[:width]:
                    if gain[index] > 0:
                        candidates.append((int(gain[index]), "and", int(index), negated))
            # target = literal OR rest: the literal is 0 wherever the target is 0
            inside = ~((literal & ~target & care).any(axis=1))
            if inside.any():
                gain = np.bitwise_count(literal & care).sum(axis=1).astype(np.int64) * inside
                for index in np.argsort(-gain)[:width]:
                    if gain[index] > 0:
                        candidates.append((int(gain[index]), "or", int(index), negated))
        candidates.sort(key=lambda item: -item[0])
        candidates = candidates[:width]
        # the old function first, where the new one lies above or below it
        if xor_with is not None:
            old = matrix[xor_with]
            if not (old & ~target & care).any():
                candidates.insert(0, (0, "or", xor_with, False))
            elif not (target & ~old & care).any():
                candidates.insert(0, (0, "and", xor_with, False))
        for _, kind, index, negated in candidates:
            literal = ~matrix[index] if negated else matrix[index]
            rest_care = care & literal if kind == "and" else care & ~literal
            stack.append((kind, ("lit", [index], negated)))
            self._search(target, rest_care, level + 1, spent + 1, stack)
            stack.pop()
        if xor_with is not None:
            stack.append(("xor", ("lit", [xor_with], False)))
            self._search(target ^ matrix[xor_with], care, level + 1, spent + 1, stack)
            stack.pop()


def expression_literals(expression, found):
    if expression[0] == "lit":
        found.append(expression)
    elif expression[0] == "cell":
        for child in expression[2].values():
            expression_literals(child, found)
    else:
        expression_literals(expression[1], found)
        expression_literals(expression[2], found)
    return found


def expression_gates(expression):
    if expression[0] == "lit":
        return 0
    if expression[0] == "cell":
        return 1 + sum(expression_gates(child) for child in expression[2].values())
    return 1 + expression_gates(expression[1]) + expression_gates(expression[2])


def verilog_expression(expression, names):
    if expression[0] == "lit":
        name = names[id(expression)]
        return "~" + name if expression[2] else name
    if expression[0] == "cell":
        function = expression[1].replace("!", "~").replace("+", "|").replace("*", "&")
        children = {pin: verilog_expression(child, names) for pin, child in expression[2].items()}
        return "(%s)" % re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: children[m.group(1)], function)
    operator = {"and": "&", "or": "|", "xor": "^"}[expression[0]]
    return "(%s %s %s)" % (verilog_expression(expression[1], names), operator, verilog_expression(expression[2], names))


def guided(new, new_values, pool, net, output_of, depth=0):
    """The new cone down to the nets that the pool already has."""
    positive, negative = pool.exact(new_values[net], np.full(len(new_values[net]), ALL_ONES, np.uint64))
    if len(positive):
        return ("lit", list(positive), False)
    if len(negative):
        return ("lit", list(negative), True)
    key = new.leaf_key(net)
    if key is not None:
        raise SystemExit("eco_patch: leaf %s of the new cone has no net in the routed netlist" % key)
    if depth > 40:
        raise SystemExit("eco_patch: the new cone is too deep to patch")
    instance, pin = new.driver[net]
    cell, pins = new.instances[instance]
    function = new.cells[cell]["outputs"][pin]
    children = {}
    for input_pin in re.findall(r"[A-Za-z_]\w*", function):
        children[input_pin] = guided(new, new_values, pool, pins[input_pin][0], output_of, depth + 1)
    return ("cell", function, children)


def map_to_spares(expression, literal_nets, yosys):
    """Gates of the spare kinds for one expression, via the open synthesis tool."""
    literals = expression_literals(expression, [])
    names = {}
    inputs = []
    for number, literal in enumerate(literals):
        names[id(literal)] = "in%d" % number
        inputs.append(literal_nets[id(literal)])
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "patch.v")
        with open(source, "w") as handle:
            handle.write("module patch(%s, y);\n" % ", ".join("in%d" % n for n in range(len(literals))))
            handle.write("  input %s;\n  output y;\n" % ", ".join("in%d" % n for n in range(len(literals))))
            handle.write("  assign y = %s;\nendmodule\n" % verilog_expression(expression, names))
        result = os.path.join(folder, "patch.json")
        script = ("read_verilog %s; synth -flatten -top patch; abc -g NAND,NOR,XOR,AOI3,MUX; "
                  "opt_clean; write_json %s" % (source, result))
        subprocess.run([yosys, "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
        design = json.load(open(result))
    module = design["modules"]["patch"]
    bit_names = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            bit_names[bit] = name
    gates = []
    for cell in module["cells"].values():
        if cell["type"] not in GATE_KINDS:
            raise SystemExit("eco_patch: unexpected gate %s" % cell["type"])
        kind, pin_map = GATE_KINDS[cell["type"]]
        gates.append({"kind": kind, "pins": {pin_map[pin]: bits[0] for pin, bits in cell["connections"].items()}})
    input_nets = {bit: inputs[int(name[2:])] for bit, name in bit_names.items() if name.startswith("in")}
    output_bit = module["ports"]["y"]["bits"][0]
    return gates, input_nets, output_bit


# layout

class Joined(dict):
    """Base and focused values of each net, joined when first read."""

    def __init__(self, base, focus):
        super().__init__()
        self.base = base
        self.focus = focus

    def __missing__(self, net):
        value = np.concatenate([self.base[net], self.focus[net]])
        self[net] = value
        return value


def cone_pins(netlist, root, depth):
    """(instance, pin, net, depth) of the input pins in a net's cone, nearest first."""
    found = []
    frontier = [root]
    seen = set()
    for level in range(1, depth + 1):
        following = []
        for net in frontier:
            if net in seen or netlist.leaf_key(net) is not None:
                continue
            seen.add(net)
            instance = netlist.driver[net][0]
            cell, pins = netlist.instances[instance]
            for pin in netlist.cells[cell]["inputs"]:
                for bit in pins.get(pin, []):
                    found.append((instance, pin, bit, level))
                    following.append(bit)
        frontier = following
    return found


def drive_strength(netlist, source):
    """Drive of a net's driver from the cell's size suffix; ports count as 4."""
    if source is None or source[0] == "port":
        return 4.0
    match = re.search(r"_(\d+)$", netlist.instances[source[0]][0])
    return float(match.group(1)) if match and int(match.group(1)) > 0 else 0.5


def read_def_places(path):
    """Instance -> (x, y) centre in um, nets that have met4 or via3 wiring, and each net's routed length in um."""
    places = {}
    units = 1000
    held = set()
    lengths = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = None
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                if current and re.search(r"\bmet4\b|M3M4_PR|via4_\d", stripped):
                    held.add(current)
                for x0, y0, x1, y1 in re.findall(r"met\d \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)", stripped):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    lengths[current] = lengths.get(current, 0.0) + (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
    return places, held, lengths


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for places and held wiring")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="output ports added after synthesis")
    parser.add_argument("--spare-prefix", default="spare_c")
    parser.add_argument("--exclude", help="file of spare cells not to take, one a line (may be absent)")
    parser.add_argument("--late-macro", nargs="*", default=[], help="macro cells whose outputs come late in the cycle")
    parser.add_argument("--weak-reach", type=float, default=0.0,
                        help="leave out of a patch's reach the nets of unit-size drivers with no spare cluster "
                             "within this many um of a pin (0 keeps them)")
    parser.add_argument("--net-prefix", default="eco")
    parser.add_argument("--words", type=int, default=512)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--connections", required=True, help="the plan's connections, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = netlist_sim.read_liberty(args.liberty)
    old = netlist_sim.Netlist(args.old, cells)
    new = netlist_sim.Netlist(args.new, cells)
    places, met4_nets, net_lengths = read_def_places(args.def_path)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held["port:" + port] = int(value)
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    leaves = Leaves(args.words, 1, held)
    old_values = old.simulate(leaves, args.words)
    new_values = new.simulate(leaves, args.words)
    points = changed_points(old, new, old_values, new_values, args.ignore_port)
    say("changed points: %d" % len(points))
    for point in points:
        say("  %s/%s (old net %s, new net %s)" % (point["instance"], point["pin"], point["old_net"], point["new_net"]))
    if not points:
        raise SystemExit("eco_patch: the netlists do not differ")

    # spares by cluster and kind
    spares = {}
    for instance, (cell, pins) in old.instances.items():
        match = re.fullmatch(re.escape(args.spare_prefix) + r"(\d+)_(\w+?)_\d+_(\d+)", instance)
        if not match or instance not in places:
            continue
        kind = re.sub(r"_\d+$", "", cell.split("__")[1])
        spares.setdefault(kind, []).append({"name": instance, "cell": cell, "cluster": args.spare_prefix + match.group(1),
                                            "place": places[instance]})
    taken = set()
    if args.exclude and os.path.exists(args.exclude):
        excluded = set(open(args.exclude).read().split())
        taken |= excluded
        say("spares excluded: %s" % " ".join(sorted(excluded)))

    def take_spare(kind, near):
        free = [spare for spare in spares.get(kind, []) if spare["name"] not in taken]
        if not free:
            raise SystemExit("eco_patch: no free spare %s" % kind)
        spare = min(free, key=lambda item: distance(item["place"], near))
        taken.add(spare["name"])
        return spare

    def take_repeater(spots, cluster_place, longest=None):
        """The free spare buffer nearest a pin of a net, and its stub in um, or None where every stub
        would be longer than the longest given. Stubs within 20 um of each other count as equal, and
        then a buffer that can drive the way to the patch (300 um for each 4 of its size) comes first,
        then the nearer one to the patch."""
        free = [spare for spare in spares.get("buf", []) if spare["name"] not in taken]
        # A cluster's two buffers that stand side by side in one row are used
        # one at a time: in the final revisions of releases 1.5 and 1.6 the
        # router left shorts at the pins of such a pair when both repeated
        # nets, on met1 and met2 and with met4 open as well.
        taken_buffers = [spare for spare in spares.get("buf", []) if spare["name"] in taken]
        free = [spare for spare in free
                if not any(other["cluster"] == spare["cluster"] and abs(other["place"][1] - spare["place"][1]) < 0.1
                           and abs(other["place"][0] - spare["place"][0]) < PAIR_REACH for other in taken_buffers)]
        if longest is not None:
            free = [spare for spare in free if min(distance(spare["place"], spot) for spot in spots) <= longest]
        if not free:
            if longest is not None:
                return None, None
            raise SystemExit("eco_patch: no free spare buffer")
        options = []
        for item in free:
            stub = min(distance(item["place"], spot) for spot in spots)
            way = distance(item["place"], cluster_place)
            short = way > DRIVE_REACH * drive_strength(old, (item["name"], None))
            options.append((round(stub / 20), short, way, stub, item["name"]))
        _, _, _, stub, spare = min(options)
        spare = next(item for item in free if item["name"] == spare)
        taken.add(spare["name"])
        return spare, stub

    def nearest_spare_spot(near):
        free = [spare for kind in spares for spare in spares[kind] if spare["name"] not in taken]
        return min(free, key=lambda item: distance(item["place"], near))["place"]

    def take_gates(kinds, near, order=None, cost=None):
        """Spares of the given kinds from the cluster that has them all at the least cost (by default
        the nearest), else one by one in the given order (nearest spares first)."""
        clusters = {}
        for kind in spares:
            for spare in spares[kind]:
                if spare["name"] not in taken:
                    clusters.setdefault(spare["cluster"], []).append(spare)
        options = []
        for cluster, members in clusters.items():
            pool = list(members)
            chosen = []
            for kind in kinds:
                match = next((spare for spare in pool if re.sub(r"_\d+$", "", spare["cell"].split("__")[1]) == kind), None)
                if match is None:
                    break
                pool.remove(match)
                chosen.append(match)
            else:
                place = members[0]["place"]
                options.append((cost(place) if cost else distance(place, near), distance(place, near), chosen))
        nearest = distance(nearest_spare_spot(near), near)
        if options:
            best = min(options, key=lambda item: item[0])[1:]
            if best[0] <= nearest + 150:
                for spare in best[1]:
                    taken.add(spare["name"])
                return best[1]
        chosen = {}
        for index in order or range(len(kinds)):
            chosen[index] = take_spare(kinds[index], near)
        return [chosen[index] for index in range(len(kinds))]

    # new registers take spare flops near the median of their neighbours
    new_registers = sorted({point["instance"] for point in points if point["old_net"] is None})
    flop_for = {}
    for instance in new_registers:
        cell = new.instances[instance][0]
        kind = re.sub(r"_\d+$", "", cell.split("__")[1])
        # The changed registers that it feeds, whose patches sit in the
        # clusters nearest them, else the registers of its own cones. With
        # the flop in another cluster its output crossed the spine, and the
        # router found no room for it there.
        neighbours = set()
        q_keys = {"%s/%s" % (new.base_name(instance), pin) for pin in cells[cell]["outputs"]}
        for point in points:
            if point["instance"] != instance and point["instance"] != "port" \
                    and q_keys & new.support(point["new_net"]):
                neighbours.add(point["instance"])
        if not neighbours:
            for pin in data_pins(new, instance):
                for key in new.support(new.pin_net(instance, pin)):
                    neighbours.add(key.split("/")[0])
        spots = [places[name] for name in neighbours if name in places]
        if not spots:
            raise SystemExit("eco_patch: no placed neighbour of %s" % instance)
        centre = (float(np.median([x for x, _ in spots])), float(np.median([y for _, y in spots])))
        spare = take_spare(kind, centre)
        flop_for[instance] = spare
        for pin in cells[cell]["outputs"]:
            leaves.alias["%s/%s" % (spare["name"], pin)] = "%s/%s" % (new.base_name(instance), pin)
        say("new register %s takes %s (%s) at %.0f um from the centre of %d neighbours"
            % (instance, spare["name"], spare["cluster"], distance(spare["place"], centre), len(spots)))

    # nets that a patch may read: no clock, tie, spare or scan-only nets
    # A gate's net of unit size that no cluster stands near can take neither
    # a branch nor a repeater's stub, so with --weak-reach a patch is built
    # from other nets instead. Register outputs stay, since they are the
    # leaves that every cone is cut down to.
    cluster_centres = {}
    for kind in spares:
        for spare in spares[kind]:
            cluster_centres.setdefault(spare["cluster"], []).append(spare["place"])
    cluster_centres = [(float(np.median([x for x, _ in spots])), float(np.median([y for _, y in spots])))
                       for spots in cluster_centres.values()]
    weak_far = {}

    def far_from_spares(net):
        if net not in weak_far:
            spots = [places[name] for name, _ in [old.driver.get(net, ("port", None))] + old.loads.get(net, [])
                     if name in places]
            weak_far[net] = bool(spots) and min(distance(spot, centre) for spot in spots
                                                for centre in cluster_centres) > args.weak_reach
        return weak_far[net]

    def readable(net):
        source = old.driver.get(net)
        if source is None or source[0] == "port":
            return source is not None
        instance = source[0]
        if instance.startswith(args.spare_prefix) or "clkbuf" in old.instances[instance][0] \
                or old.instances[instance][0].endswith(("conb_1", "sdlclkp_1", "sdlclkp_2", "sdlclkp_4")):
            return False
        if args.weak_reach > 0 and old.leaf_key(net) is None and drive_strength(old, source) <= 1 \
                and far_from_spares(net):
            return False
        return not net.startswith("clknet")

    # nets that read a macro's output (late in the cycle)
    macro_keys = set()
    for name, (cell, pins) in old.instances.items():
        if any(cell.startswith(prefix) for prefix in args.late_macro):
            for bit in old.driver:
                if old.driver[bit][0] == name:
                    macro_keys.add(old.leaf_key(bit))
    late_support = macro_keys
    late_cache = {}

    def late_nets(support):
        leaves.outside = (set(support) - macro_keys, "late:")
        salted = old.simulate(leaves, args.words)
        leaves.outside = None
        return [net for net, value in old_values.items()
                if net in salted and not np.array_equal(value, salted[net])]

    plan = {"cells": [], "connect": [], "nets": []}
    net_number = 0

    def new_net():
        nonlocal net_number
        net_number += 1
        return "%s_n%d" % (args.net_prefix, net_number)

    output_of = {}
    new_net_place = {}
    for instance, spare in flop_for.items():
        for pin in cells[new.instances[instance][0]]["outputs"]:
            if new.pin_net(instance, pin) is not None:
                net = "%s_%s" % (args.net_prefix, re.sub(r"\W+", "_", instance.split("$")[0]).strip("_"))
                output_of["%s/%s" % (new.base_name(instance), pin)] = net
                new_net_place[net] = spare["place"]
                plan["nets"].append(net)
                plan["connect"].append({"instance": spare["name"], "pin": pin, "net": net})

    for point in points:
        target = new_values[point["new_net"]]
        if point["instance"] in flop_for:
            spare = flop_for[point["instance"]]
            at = spare["place"]
            instance, pin = spare["name"], point["pin"]
        elif point["instance"] == "port":
            raise SystemExit("eco_patch: output port %s changed; not handled" % point["pin"])
        else:
            at = places[point["instance"]]
            instance, pin = point["instance"], point["pin"]

        # pool: nets that depend on this cone's leaves only
        support = new.support(point["new_net"])
        leaves.outside = (support, "other:")
        shifted = old.simulate(leaves, args.words)
        leaves.outside = None

        # more values near the vectors where the point changes, and near
        # each counterexample of a failed proof
        change = target ^ old_values[point["old_net"]] if point["old_net"] else target
        positions = np.flatnonzero(np.unpackbits(change.view(np.uint8), bitorder="little"))
        if len(positions) == 0:
            raise SystemExit("eco_patch: %s/%s has no vector to focus on" % (point["instance"], point["pin"]))
        say("%s/%s: %d leaves, %d of %d vectors change"
            % (point["instance"], point["pin"], len(support), len(positions), args.words * 64))
        keys = {sanitize(key): key for key in support}
        patch_spot = nearest_spare_spot(at)

        examples = []
        for attempt in range(8):
            leaves.focus = (support, focused(leaves, positions, examples, args.words, 3 + attempt))
            old_focus = old.simulate(leaves, args.words)
            new_focus = new.simulate(leaves, args.words)
            focus_q = {key: leaves(key) for key in output_of}
            leaves.focus = None
            full_target = np.concatenate([target, new_focus[point["new_net"]]])
            care = np.full(2 * args.words, ALL_ONES, np.uint64)
            names = []
            values = []
            for net, value in old_values.items():
                if net in ("1'b0", "1'b1") or not readable(net) or net not in shifted:
                    continue
                if not np.array_equal(value, shifted[net]) or not value.any() or not (~value).any():
                    continue
                names.append(net)
                values.append(np.concatenate([value, old_focus[net]]))
            for key, net in output_of.items():
                names.append(net)
                values.append(np.concatenate([leaves(key), focus_q[key]]))
            all_values = dict(new_values)
            for net in new_focus:
                all_values[net] = np.concatenate([new_values[net], new_focus[net]])
            old_index = names.index(point["old_net"]) if point["old_net"] in names else None
            pool = Pool(names, values)
            rectify = None

            # A late old function (one that reads a macro's output) is not
            # carried to the cluster and back. The patch then feeds one input
            # pin inside its cone instead, from early nets alone.
            if point["old_net"] and late_support & new.support(point["new_net"]):
                late_names = set(late_nets(support))
                joined = Joined(old_values, old_focus)
                best = None
                for instance_name, pin_name, net, depth in cone_pins(old, point["old_net"], 6):
                    forced0 = old.resimulate(joined, point["old_net"], instance_name, pin_name, joined["1'b0"])
                    forced1 = old.resimulate(joined, point["old_net"], instance_name, pin_name, joined["1'b1"])
                    equal0 = ~(forced0 ^ full_target)
                    equal1 = ~(forced1 ^ full_target)
                    if (~equal0 & ~equal1).any():
                        continue
                    need = equal1 & ~equal0
                    pin_care = need | (equal0 & ~equal1)
                    downstream = {bit for name in old.fanout(instance_name)
                                  for output in old.cells[old.instances[name][0]]["outputs"]
                                  for bit in old.instances[name][1].get(output, [])}
                    keep = [i for i, name in enumerate(names) if name not in late_names and name not in downstream]
                    sub = Pool([names[i] for i in keep], [values[i] for i in keep])
                    xor_index = sub.names.index(net) if net in sub.names else None
                    found = Solver(sub).solve(need, pin_care, xor_with=xor_index)
                    # a net left with no load would leave its driver dead
                    if found is not None and len(old.loads.get(net, [])) == 1 and xor_index is not None \
                            and all(literal[1][0] != xor_index for literal in expression_literals(found[1], [])):
                        continue
                    if found is not None and len(old.loads.get(net, [])) == 1 and xor_index is None:
                        continue
                    if found is not None and (best is None or (found[0], depth) < (best[0], best[3])):
                        best = (found[0], found[1], (instance_name, pin_name, net), depth, sub)
                if best is None:
                    raise SystemExit("eco_patch: no early pin in the cone of %s" % point["old_net"])
                cost, expression, rectify, _, pool = best
                how = "patch on %s/%s (net %s) inside the old cone, from early nets" % rectify
            else:
                # a decomposition over the routed netlist's nets, else the new cone
                # cut where the routed netlist has its nets, whichever needs fewer gates
                result = Solver(pool).solve(full_target, care, xor_with=old_index)
                cone = guided(new, all_values, pool, point["new_net"], output_of)
                if result is None or expression_gates(cone) < result[0]:
                    expression = cone
                    how = "new cone cut at existing nets"
                else:
                    expression = result[1]
                    how = "decomposition over existing nets"

            # each literal reads the nearest net of its value, avoiding held wiring
            literal_nets = {}
            for literal in expression_literals(expression, []):
                index = literal[1][0]
                equal = np.flatnonzero(~((pool.matrix ^ pool.matrix[index]).any(axis=1)))
                options = [pool.names[i] for i in equal]

                def tap_cost(net):
                    # the nearest strong driver: a long new branch on a weak
                    # one slows every load of the net
                    source = old.driver.get(net)
                    spot = places.get(source[0], at) if source and source[0] != "port" else at
                    return (net in met4_nets, distance(spot, patch_spot) / drive_strength(old, source))
                literal_nets[id(literal)] = min(options, key=tap_cost)
            proof_nets = {}
            for literal in expression_literals(expression, []):
                net = literal_nets[id(literal)]
                proof_nets[id(literal)] = net
            example = prove(old, new, point["new_net"], expression, proof_nets, held, leaves.alias, args.yosys,
                            {net: key for key, net in output_of.items()},
                            (point["old_net"],) + rectify[:2] if rectify else None)
            if example is None:
                say("%s/%s: %s, %d gates before mapping, proved equal by SAT (round %d)"
                    % (point["instance"], point["pin"], how, expression_gates(expression), attempt + 1))
                break
            examples.append({keys[name]: value for name, value in example.items() if name in keys})
            say("%s/%s: round %d (%s) disproved by SAT; its counterexample joins the values"
                % (point["instance"], point["pin"], attempt + 1, how))
        else:
            raise SystemExit("eco_patch: no proved patch for %s/%s" % (point["instance"], point["pin"]))
        if rectify:
            instance, pin, from_net = rectify
            at = places.get(instance, at)
        else:
            from_net = point["old_net"]
        if expression[0] == "lit" and not expression[2]:
            net = literal_nets[id(expression)]
            say("%s/%s: reads %s directly" % (instance, pin, net))
            plan["connect"].append({"instance": instance, "pin": pin, "net": net, "from": from_net})
            continue
        gates, input_nets, output_bit = map_to_spares(expression, literal_nets, args.yosys)
        bit_net = dict(input_nets)
        for gate in gates:
            for gate_pin, bit in gate["pins"].items():
                if bit not in bit_net:
                    bit_net[bit] = new_net() if bit != output_bit else None
        output_net = new_net()
        bit_net[output_bit] = output_net
        plan["nets"].extend(net for net in bit_net.values() if net and net.startswith(args.net_prefix + "_n"))
        say("%s/%s: %d gates for %s" % (point["instance"], point["pin"], len(gates),
                                         verilog_expression(expression, {id(l): literal_nets[id(l)]
                                                                          for l in expression_literals(expression, [])})))
        # Where no cluster holds the whole patch, the gates nearest its output
        # take the nearest spares, so that only the first gates go farther.
        depth = {output_bit: 0}
        changed = True
        while changed:
            changed = False
            for gate in gates:
                out = next(bit for gate_pin, bit in gate["pins"].items() if gate_pin in ("Y", "X"))
                if out in depth:
                    for gate_pin, bit in gate["pins"].items():
                        if gate_pin not in ("Y", "X") and depth.get(bit, 1e9) > depth[out] + 1:
                            depth[bit] = depth[out] + 1
                            changed = True
        order = sorted(range(len(gates)), key=lambda index: depth.get(
            next(bit for gate_pin, bit in gates[index]["pins"].items() if gate_pin in ("Y", "X")), 1e9))
        # The cluster is chosen by the wire that its gates hang on weak
        # drivers: each input net's branch divided by its driver's size, and
        # the way to the pin divided by the kit gate's size of 2.
        def input_spots(net):
            if net in new_net_place:
                return [new_net_place[net]], 1.0
            spots = [places[name] for name, _ in [old.driver.get(net, ("port", None))] + old.loads.get(net, [])
                     if name in places]
            return spots, drive_strength(old, old.driver.get(net))

        def cluster_cost(place):
            total = distance(place, at) / 2.0
            for net in set(input_nets.values()):
                spots, strength = input_spots(net)
                if spots:
                    total += min(distance(place, spot) for spot in spots) / strength
            return total

        spares_taken = take_gates([gate["kind"] for gate in gates], at, order, cluster_cost)

        # A branch from far away is taken through a buffer beside the net,
        # so that the net's driver sees a short stub and no long wire.
        cluster_place = spares_taken[0]["place"]
        repeated_nets = {}
        for bit, net in list(input_nets.items()):
            if net in repeated_nets:
                bit_net[bit] = repeated_nets[net]
                continue
            spots, strength = input_spots(net)
            if not spots:
                continue
            reach = min(distance(spot, cluster_place) for spot in spots)
            wire = net_lengths.get(net, 0.0)
            if reach <= LOCAL_REACH or (wire + reach <= DRIVE_REACH * strength and net not in new_net_place):
                continue
            repeater, stub = take_repeater(spots, cluster_place, reach - LOCAL_REACH)
            if repeater is None:
                say("  %s (drive %g, %.0f um routed) is read directly %.0f um away: no free spare buffer stands nearer"
                    % (net, strength, wire, reach))
                continue
            repeated = new_net()
            plan["nets"].append(repeated)
            plan["cells"].append({"spare": repeater["name"], "cell": repeater["cell"], "cluster": repeater["cluster"],
                                  "for": "%s/%s" % (point["instance"], point["pin"]),
                                  "distance_um": round(stub, 1), "pins": {"A": net, "X": repeated}})
            plan["connect"].append({"instance": repeater["name"], "pin": "A", "net": net})
            plan["connect"].append({"instance": repeater["name"], "pin": "X", "net": repeated})
            bit_net[bit] = repeated
            repeated_nets[net] = repeated
            say("  %s (%s) repeats %s (drive %g, %.0f um routed, nearest pin %.0f um from the patch), %.0f um from a pin of it"
                % (repeater["name"], repeater["cluster"], net, strength, wire, reach, stub))

        # a spare buffer beside the output gate drives the way back to a pin
        # far from it
        output_place = spares_taken[order[0]]["place"]
        buffer = None
        if distance(output_place, at) > BUFFER_REACH:
            buffer, _ = take_repeater([output_place], output_place, 2 * LOCAL_REACH)
        if buffer is not None:
            buffered = new_net()
            for gate in gates:
                for gate_pin, bit in gate["pins"].items():
                    if bit == output_bit:
                        bit_net[bit] = buffered
            gates.append({"kind": "buf", "pins": {"A": "buffered_in", "X": "buffered_out"}})
            bit_net["buffered_in"] = buffered
            bit_net["buffered_out"] = output_net
            spares_taken.append(buffer)
        for gate, spare in zip(gates, spares_taken):
            entry = {"spare": spare["name"], "cell": spare["cell"], "cluster": spare["cluster"],
                     "for": "%s/%s" % (point["instance"], point["pin"]),
                     "distance_um": round(distance(spare["place"], at), 1), "pins": {}}
            for gate_pin, bit in gate["pins"].items():
                entry["pins"][gate_pin] = bit_net[bit]
                plan["connect"].append({"instance": spare["name"], "pin": gate_pin, "net": bit_net[bit]})
            plan["cells"].append(entry)
            say("  %s (%s) at %.0f um: %s" % (spare["name"], spare["cluster"], entry["distance_um"],
                                            " ".join("%s=%s" % item for item in sorted(entry["pins"].items()))))
        plan["connect"].append({"instance": instance, "pin": pin, "net": output_net, "from": from_net})

    for instance, spare in flop_for.items():
        plan["cells"].append({"spare": spare["name"], "cell": spare["cell"], "cluster": spare["cluster"],
                              "for": instance, "distance_um": 0.0, "pins": {}})

    # check: the patched routed netlist against the synthesized one on fresh values
    check = Leaves(args.words, 2, held)
    check.alias = dict(leaves.alias)
    patched = netlist_sim.Netlist(args.old, cells)
    for change in plan["connect"]:
        cell, pins = patched.instances[change["instance"]]
        pins[change["pin"]] = [change["net"]]
    patched._index()
    patched_values = patched.simulate(check, args.words)
    new_check = new.simulate(check, args.words)
    for point in points:
        if point["instance"] in flop_for:
            instance = flop_for[point["instance"]]["name"]
        else:
            instance = point["instance"]
        net = patched.pin_net(instance, point["pin"])
        if net is None or not np.array_equal(patched_values[net], new_check[point["new_net"]]):
            raise SystemExit("eco_patch: the patched %s/%s still differs" % (instance, point["pin"]))
    again = changed_points(patched, new, patched_values, new_check, args.ignore_port)
    again = [p for p in again if p["instance"] not in flop_for]
    if again:
        raise SystemExit("eco_patch: %d points still differ after the patch" % len(again))
    say("check: the patched netlist equals the new one at every point on %d fresh values" % (args.words * 64))
    say("spares taken: %d" % len(plan["cells"]))

    json.dump(plan, open(args.plan, "w"), indent=1)
    with open(args.connections, "w") as handle:
        for change in plan["connect"]:
            handle.write("%s %s %s %s\n" % (change["instance"], change["pin"], change["net"], change.get("from") or "-"))
    open(args.report, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
