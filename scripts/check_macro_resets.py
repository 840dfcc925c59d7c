#!/usr/bin/env python3
"""Fail where a register that feeds an SRAM input is reset straight from a reset port."""

import argparse
import itertools
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_PINS = ("csb0", "csb1", "web0", "wmask0", "addr0", "addr1", "din0")
RESET_PORTS = ("core_rst_n", "axi_rst_n")


class CheckError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.controls = set()
        self.sequential = False


def read_liberty(path, cells):
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
    stack = []
    cell = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif cell and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
                elif cell and kind == "bus":
                    pin = {"name": name, "bus": True, "bits": [], "direction": None, "function": None}
                elif cell and kind == "pin":
                    if stack[-2:-1] == ["bus"] and pin is not None:
                        pin["bits"].append(name)
                    else:
                        pin = {"name": name, "bus": False, "bits": [], "direction": None, "function": None}
            else:
                match = attribute.match(line)
                if match and cell is not None:
                    key, value = match.group(1), match.group(2)
                    if key in ("clear", "preset") and stack and stack[-1] in ("ff", "latch"):
                        cell.controls.update(re.findall(r"[A-Za-z_]\w*", value))
                    elif key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif pin is not None and key == "direction" and stack[-1] in ("pin", "bus"):
                        pin["direction"] = value
                    elif pin is not None and key == "function" and stack[-1] in ("pin", "bus"):
                        pin["function"] = value
            for _ in range(line.count("}")):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed == "bus" and pin is not None and cell is not None:
                    cell.buses[pin["name"]] = expand_bus_pins(pin["bits"])
                    file_pin(cell, pin)
                    pin = None
                elif closed == "pin" and pin is not None and cell is not None and not stack[-1:] == ["bus"]:
                    file_pin(cell, pin)
                    pin = None
    if stack:
        raise CheckError(f"{path}: file ends inside a group")


def expand_bus_pins(names):
    bits = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = -1 if first >= last else 1
            bits += [f"{match.group(1)}[{i}]" for i in range(first, last + step, step)]
        else:
            bits.append(name)
    return bits


def file_pin(cell, pin):
    if pin["direction"] == "input":
        cell.inputs.append(pin["name"])
    elif pin["direction"] == "output":
        cell.outputs[pin["name"]] = pin["function"]


def evaluate(function, values):
    """Evaluate a Liberty function with 0/1 values for its pin names."""
    text = function.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    text = text.replace("|", " or ").replace("+", " or ").replace("^", " != ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b",
                  lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"_{m.group(1)}", text)
    text = re.sub(r"\)\s*\(", ") and (", text)
    text = re.sub(r"(_\w+|\))\s+(?=_|\(|not\b)", r"\1 and ", text)
    scope = {f"_{name}": bool(value) for name, value in values.items()}
    try:
        return int(bool(eval(text, {"__builtins__": {}}, scope)))
    except Exception as error:
        raise CheckError(f"cannot evaluate Liberty function '{function}': {error}")


# netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tokens = tokenize(text)
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"{path}: expected '{expected}' near token {position}, found '{token[1]}'")
        position += 1
        return token

    def read_range():
        if peek()[1] != "[":
            return None
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def read_expression():
        token = peek()
        if token[1] == "{":
            take("{")
            bits = []
            while True:
                bits += read_expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token[0] == "const":
            take()
            return constant_bits(token[1])
        if token[0] != "name":
            raise CheckError(f"{path}: unexpected '{token[1]}' in a connection")
        take()
        name = token[1]
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return netlist_bits(name)

    def netlist_bits(name):
        if name in netlist.ranges and netlist.ranges[name] is not None:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    netlist = None
    ended = False
    while peek()[0] != "end":
        if peek()[1] == "module" and peek(1)[1] == top:
            take("module")
            take()
            netlist = Netlist()
            while peek()[1] != ";":
                take()
            take(";")
            continue
        if netlist is None:
            take()
            continue
        word = peek()[1]
        if word == "endmodule":
            take()
            ended = True
            break
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            take()
            if peek()[1] in ("wire", "logic", "reg"):
                take()
            span = read_range()
            while True:
                name = take()[1]
                netlist.ranges[name] = span
                if word in ("input", "output", "inout"):
                    netlist.ports[name] = word
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if word == "assign":
            take()
            left = read_expression()
            take("=")
            right = read_expression()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths")
            netlist.assigns += list(zip(left, right))
            continue
        cell = take()[1]
        if peek()[1] == "#":
            raise CheckError(f"{path}: parameters on instance of {cell} are not expected in a gate netlist")
        instance = take()[1]
        take("(")
        pins = {}
        while peek()[1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            pins[pin] = [] if peek()[1] == ")" else read_expression()
            take(")")
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append((cell, instance, pins))
    if netlist is None:
        raise CheckError(f"{path}: module {top} not found")
    if not ended:
        raise CheckError(f"{path}: module {top} has no endmodule, the file is cut short")
    if not netlist.instances:
        raise CheckError(f"{path}: module {top} has no instances")
    return netlist


# the design as a graph

class Design:
    def __init__(self, netlist, cells, held):
        self.cells = cells
        self.driver = {}
        self.instances = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                bits = [f"{name}[{i}]" for i in bit_range(netlist.ranges[name])] if netlist.ranges[name] else [name]
                for bit in bits:
                    self.driver[bit] = ("port", bit, None)
        for cell_name, instance, pins in netlist.instances:
            if cell_name not in cells:
                raise CheckError(f"no Liberty view of {cell_name} (instance {instance})")
            cell = cells[cell_name]
            connections = {}
            for pin, bits in pins.items():
                names = cell.buses.get(pin, [pin])
                if len(bits) == len(names):
                    connections.update(zip(names, bits))
                elif bits:
                    raise CheckError(f"{instance}/{pin}: {len(bits)} bits connected to a pin of {len(names)}")
            self.instances[instance] = (cell, connections)
            for pin in cell.outputs:
                for bit_name in cell.buses.get(pin, [pin]):
                    net = connections.get(bit_name)
                    if net is not None:
                        self.driver[net] = ("cell", instance, bit_name)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right, None)
        self.held = dict(held)
        self.constants = {}

    def source(self, net):
        """The driver of a net, passing over assigns."""
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("const", net, None)
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net, None)
            if driver[0] != "assign":
                return driver
            if net in seen:
                raise CheckError(f"assign loop at {net}")
            seen.add(net)
            net = driver[1]

    def value(self, net, depth=0):
        """0 or 1 if the net is constant in functional mode, else None."""
        if net in self.constants:
            return self.constants[net]
        result = None
        kind, name, pin = self.source(net)
        if kind == "const":
            result = {"1'b0": 0, "1'b1": 1}.get(name)
        elif kind == "port":
            result = self.held.get(name)
        elif kind == "cell" and depth < 8:
            cell, connections = self.instances[name]
            function = cell.outputs.get(pin)
            if not cell.sequential and function:
                inputs = {p: self.value(connections[p], depth + 1) if p in connections else 0 for p in cell.inputs}
                free = [p for p, v in inputs.items() if v is None]
                outcomes = set()
                for values in itertools.product((0, 1), repeat=len(free)):
                    inputs.update(zip(free, values))
                    outcomes.add(evaluate(function, inputs))
                if len(outcomes) == 1:
                    result = outcomes.pop()
        self.constants[net] = result
        return result

    def follower(self, instance, pin):
        """The input net that a cell's output copies or inverts in functional mode, else None."""
        cell, connections = self.instances[instance]
        function = cell.outputs.get(pin)
        if cell.sequential or not function:
            return None
        inputs = {p: self.value(connections[p]) if p in connections else 0 for p in cell.inputs}
        free = [p for p, v in inputs.items() if v is None]
        table = {}
        for values in itertools.product((0, 1), repeat=len(free)):
            inputs.update(zip(free, values))
            table[values] = evaluate(function, inputs)
        used = [i for i in range(len(free))
                if any(table[v] != table[v[:i] + (1 - v[i],) + v[i + 1:]] for v in table)]
        if len(used) != 1:
            return None
        return connections[free[used[0]]]

    def trace_back(self, net):
        """Follow buffers and inverters back from a net; returns the driver reached."""
        for _ in range(256):
            driver = self.source(net)
            if driver[0] != "cell":
                return driver
            earlier = self.follower(driver[1], driver[2])
            if earlier is None:
                return driver
            net = earlier
        raise CheckError(f"buffer chain too long at {net}")

    def registers_feeding(self, net):
        """Registers whose outputs reach the net through combinational cells."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            kind, name, pin = self.source(current)
            if kind != "cell":
                continue
            cell, connections = self.instances[name]
            if cell.sequential:
                found.add(name)
                continue
            if not cell.outputs.get(pin):
                continue
            stack += [connections[p] for p in cell.inputs if p in connections]
        return found

    def is_reset_synchronizer(self, instance, reset_ports):
        """The flop is the last of at least two flops in a row from a reset port."""
        for stages in range(1, 9):
            cell, connections = self.instances[instance]
            if "D" not in connections:
                return False
            kind, name, _ = self.trace_back(connections["D"])
            if kind == "port":
                return name in reset_ports and stages >= 2
            if kind != "cell" or not self.instances[name][0].sequential:
                return False
            instance = name
        return False


def bit_range(span):
    high, low = span
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# From each macro input we walk back through combinational cells to the
# registers that feed it. From each of their clear and preset pins we walk back
# through whatever acts as a buffer or an inverter in functional mode
# (test_mode and scan_en held low). That walk must end at a constant or at the
# last of two or more flops in a row from a reset port.
def check(design, macro_cell, macro_pins, reset_ports):
    registers = {}
    for instance, (cell, connections) in design.instances.items():
        if cell.name != macro_cell:
            continue
        for pin in macro_pins:
            for bit in cell.buses.get(pin, [pin]):
                net = connections.get(bit)
                if net is None:
                    continue
                for register in design.registers_feeding(net):
                    registers.setdefault(register, f"{instance}/{bit}")

    findings = []
    for register in sorted(registers):
        cell, connections = design.instances[register]
        for pin in sorted(cell.controls):
            if pin not in connections:
                continue
            kind, name, driver_pin = design.trace_back(connections[pin])
            if kind == "const":
                continue
            if kind == "port" and name in reset_ports:
                findings.append(f"{register}/{pin} is driven from the reset port {name} "
                                f"(register feeds {registers[register]})")
                continue
            if kind == "cell" and design.instances[name][0].sequential:
                if design.is_reset_synchronizer(name, reset_ports):
                    continue
            findings.append(f"{register}/{pin} is driven from {kind} {name} {driver_pin or ''}, "
                            f"not from a reset synchronizer (register feeds {registers[register]})")
    return registers, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 0 pass, 1 a finding, 2 the check could not run.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="smp_bank")
    parser.add_argument("--macro", default=SRAM)
    parser.add_argument("--macro-pin", action="append", help="macro input pins to start from")
    parser.add_argument("--reset-port", action="append", help="raw reset ports")
    parser.add_argument("--hold", action="append", default=["test_mode=0", "scan_en=0"],
                        help="input held in functional mode, as NAME=0 or NAME=1")
    parser.add_argument("--list", action="store_true", help="print every register found")
    args = parser.parse_args()

    try:
        held = {}
        for item in args.hold:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"bad --hold {item}")
            held[name] = int(value)
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        netlist = read_netlist(args.netlist, args.top)
        for name in held:
            if name not in netlist.ports:
                raise CheckError(f"held input {name} is no port of {args.top}")
        reset_ports = tuple(args.reset_port or RESET_PORTS)
        for name in reset_ports:
            if netlist.ports.get(name) != "input":
                raise CheckError(f"reset port {name} is no input of {args.top}")
        design = Design(netlist, cells, held)
        if args.macro not in cells:
            raise CheckError(f"no Liberty view of {args.macro}")
        macros = [i for i, (cell, _) in design.instances.items() if cell.name == args.macro]
        if not macros:
            raise CheckError(f"no instance of {args.macro} in {args.netlist}")
        registers, findings = check(design, args.macro, tuple(args.macro_pin or MACRO_PINS), reset_ports)
    except CheckError as error:
        print(f"check_macro_resets: ERROR: {error}")
        return 2

    if args.list:
        for register, pin in sorted(registers.items()):
            print(f"register {register} feeds {pin}")
    print(f"check_macro_resets: {len(macros)} macros, {len(registers)} registers feed their inputs")
    if not registers:
        print("check_macro_resets: FAIL: no register feeds a macro input, so nothing was checked")
        return 1
    for finding in findings:
        print(f"check_macro_resets: FAIL: {finding}")
    if findings:
        return 1
    print("check_macro_resets: PASS: every such register is reset from a reset synchronizer or not at all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
