"""Gate-level netlists of the kit's cells, read from Verilog and Liberty, and
simulated in bit-parallel words for functional signatures.

Sequential cells, macros and input ports are the leaves of the logic. Their
outputs take the same random words in every netlist that is simulated with
the same leaf values, so two netlists' nets can be compared by name of leaf.
"""

import re

import numpy as np


# Liberty

def read_liberty(paths):
    """Cell name -> {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = _group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False, "widths": {}}
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M) \
                    or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body, re.M):
                pin_body = _group_body(body, pin.end() - 1)
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", pin_body, re.M)
                if not direction:
                    continue
                pin_name = pin.group(2)
                width = 1
                if pin.group(1) == "bus":
                    bus_type = re.search(r"^\s*bus_type\s*:\s*\"?(\w+)", pin_body, re.M).group(1)
                    width = _bus_width(text, bus_type)
                cell["widths"][pin_name] = width
                if direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r'^\s*function\s*:\s*"([^"]*)"', pin_body, re.M)
                    cell["outputs"][pin_name] = function.group(1) if function else None
            if any(function is None for function in cell["outputs"].values()):
                cell["sequential"] = True
            cells[name] = cell
    return cells


def _group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def _bus_width(text, bus_type):
    match = re.search(r"type\s*\(\s*\"?%s\"?\s*\)\s*\{([^}]*)\}" % re.escape(bus_type), text)
    width = re.search(r"bit_width\s*:\s*(\d+)", match.group(1))
    return int(width.group(1))


def compile_function(function, inputs):
    """Liberty function -> Python lambda over numpy words, or None for a constant."""
    expression = function.replace("!", " ~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v['%s']" % m.group(1), expression)
    expression = expression.replace("v['1']", "ONES").replace("v['0']", "ZEROS")
    if re.fullmatch(r"\s*1\s*", function):
        return "one"
    if re.fullmatch(r"\s*0\s*", function):
        return "zero"
    return eval("lambda v: " + expression)


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-F_xzXZ]+|\d+|\S")


def _tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield token


class Netlist:
    """One flat module of cell instances."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}          # port name -> (direction, width)
        self.instances = {}      # instance -> (cell, {pin: [net bits]})
        self._read(path)
        self._index()

    def _read(self, path):
        tokens = list(_tokens(open(path).read()))
        position = 0
        widths = {}

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise ValueError("netlist: expected %s, found %s" % (value, tokens[position]))
            position += 1

        while tokens[position] != "module":
            position += 1
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = 1
                low = 0
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    width = high - low + 1
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                for name in names:
                    widths[name] = (width, low)
                    if token != "wire":
                        self.ports[name] = (token, width)
                continue
            if token == "assign":
                raise ValueError("netlist: assign statements are not read")
            cell = token
            instance = tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = []
                depth = 0
                while True:
                    value = tokens[position]
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    bits.append(value)
                    position += 1
                position += 1
                pins[pin] = self._bits(bits, widths)
            position += 1
            expect(";")
            self.instances[instance] = (cell, pins)

    @staticmethod
    def _bits(tokens, widths):
        """Connection tokens -> list of net bits, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            tokens = tokens[1:-1]
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
                continue
            if re.match(r"\d+'[bh]", token):
                base = token.split("'")[1][0]
                width = int(token.split("'")[0])
                value = int(token.split("'")[1][1:].replace("_", ""), 2 if base == "b" else 16)
                for bit in range(width - 1, -1, -1):
                    bits.append("1'b1" if value >> bit & 1 else "1'b0")
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        bits.append("%s[%d]" % (token, bit))
                    index += 6
                else:
                    bits.append("%s[%s]" % (token, tokens[index + 2]))
                    index += 4
                continue
            width, low = widths.get(token, (1, 0))
            if width == 1 and token not in widths or width == 1:
                bits.append(token)
            else:
                for bit in range(low + width - 1, low - 1, -1):
                    bits.append("%s[%d]" % (token, bit))
            index += 1
        return bits

    def _index(self):
        """Drivers and loads of every net bit."""
        self.driver = {}
        self.loads = {}
        for name, (direction, width) in self.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance, (cell, pins) in self.instances.items():
            library = self.cells.get(cell)
            if library is None:
                if pins:
                    raise ValueError("netlist: no Liberty cell %s" % cell)
                continue
            for pin, bits in pins.items():
                width = library["widths"].get(pin, 1)
                names = [pin] if width == 1 else ["%s[%d]" % (pin, width - 1 - k) for k in range(width)]
                for name, bit in zip(names, bits):
                    if pin in library["outputs"]:
                        self.driver[bit] = (instance, name)
                    else:
                        self.loads.setdefault(bit, []).append((instance, name))

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return ["%s[%d]" % (name, bit) for bit in range(width - 1, -1, -1)]

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        if pin in pins:
            return pins[pin][0] if len(pins[pin]) == 1 else None
        base = pin.split("[")[0]
        if base in pins:
            width = self.cells[cell]["widths"][base]
            bit = int(pin.split("[")[1][:-1])
            return pins[base][width - 1 - bit]
        return None

    def is_sequential(self, instance):
        cell = self.instances[instance][0]
        return cell not in self.cells or self.cells[cell]["sequential"]

    def leaf_key(self, bit):
        """Name under which a leaf net takes its random words, or None for logic."""
        if bit in ("1'b0", "1'b1"):
            return bit
        source = self.driver.get(bit)
        if source is None:
            return "undriven:" + bit
        instance, pin = source
        if instance == "port":
            return "port:" + pin
        if self.is_sequential(instance):
            return "%s/%s" % (self.base_name(instance), pin)
        return None

    @staticmethod
    def base_name(instance):
        """A register's name without the suffix that synthesis gives its
        flop type, which can change between two syntheses of one RTL."""
        return instance.split("$_")[0]

    def order(self):
        """Combinational instances in evaluation order."""
        if hasattr(self, "_order"):
            return self._order
        pending = {}
        users = {}
        ready = []
        for instance, (cell, pins) in self.instances.items():
            if self.is_sequential(instance):
                continue
            library = self.cells[cell]
            count = 0
            for pin in library["inputs"]:
                for bit in pins.get(pin, []):
                    source = self.driver.get(bit)
                    if source and source[0] != "port" and not self.is_sequential(source[0]):
                        count += 1
                        users.setdefault(source[0], []).append(instance)
            pending[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users.get(instance, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise ValueError("netlist: combinational loop")
        self._order = order
        return order

    def simulate(self, leaves, words):
        """Value words of every net, given words for the leaves by key."""
        values = {"1'b0": np.zeros(words, np.uint64), "1'b1": np.full(words, np.uint64(2**64 - 1))}
        for bit in self.driver:
            key = self.leaf_key(bit)
            if key is not None:
                values[bit] = leaves(key)
        compiled = {}
        for instance in self.order():
            cell, pins = self.instances[instance]
            library = self.cells[cell]
            if cell not in compiled:
                compiled[cell] = {pin: compile_function(function, library["inputs"])
                                  for pin, function in library["outputs"].items()}
            inputs = {}
            for pin in library["inputs"]:
                bits = pins.get(pin)
                inputs[pin] = values[bits[0]] if bits else values["1'b0"]
            for pin, function in compiled[cell].items():
                bits = pins.get(pin)
                if not bits:
                    continue
                if function == "one":
                    values[bits[0]] = values["1'b1"]
                elif function == "zero":
                    values[bits[0]] = values["1'b0"]
                else:
                    values[bits[0]] = function(inputs)
        return values

    def resimulate(self, values, root, instance, pin, value):
        """Value of a net with one input pin of one instance forced, from the
        values of a whole simulation."""
        cone = set()
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.leaf_key(net) is not None:
                continue
            seen.add(net)
            driver = self.driver[net][0]
            cone.add(driver)
            cell, pins = self.instances[driver]
            for input_pin in self.cells[cell]["inputs"]:
                stack.extend(pins.get(input_pin, []))
        changed = dict()
        for name in self.order():
            if name not in cone:
                continue
            cell, pins = self.instances[name]
            library = self.cells[cell]
            inputs = {}
            for input_pin in library["inputs"]:
                bits = pins.get(input_pin)
                if name == instance and input_pin == pin:
                    inputs[input_pin] = value
                elif bits:
                    inputs[input_pin] = changed.get(bits[0], values[bits[0]])
                else:
                    inputs[input_pin] = values["1'b0"]
            for output_pin, function in library["outputs"].items():
                bits = pins.get(output_pin)
                if bits:
                    compiled = compile_function(function, library["inputs"])
                    if compiled == "one":
                        changed[bits[0]] = values["1'b1"]
                    elif compiled == "zero":
                        changed[bits[0]] = values["1'b0"]
                    else:
                        changed[bits[0]] = compiled(inputs)
        return changed.get(root, values[root])

    def fanout(self, instance):
        """Combinational instances reached from an instance's outputs, itself included."""
        reached = set()
        stack = [instance]
        while stack:
            name = stack.pop()
            if name in reached:
                continue
            reached.add(name)
            cell, pins = self.instances[name]
            for output_pin in self.cells[cell]["outputs"]:
                for bit in pins.get(output_pin, []):
                    for load, _ in self.loads.get(bit, []):
                        if load != "port" and not self.is_sequential(load):
                            stack.append(load)
        return reached

    def support(self, bit, limit=None):
        """Leaf keys in the fan-in cone of a net bit."""
        seen = set()
        keys = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.leaf_key(net)
            if key is not None:
                keys.add(key)
                continue
            instance, _ = self.driver[net]
            cell, pins = self.instances[instance]
            for pin in self.cells[cell]["inputs"]:
                stack.extend(pins.get(pin, []))
        return keys
