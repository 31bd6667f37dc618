"""Flat gate-level netlists and Liberty cell functions for the ECO scripts."""

import gzip
import re

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bB][01xXzZ]+)
  | (?P<integer>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

CONSTANT_NETS = {"1'b0": "<0>", "1'b1": "<1>"}
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    """One flat module: ports, instances with bit-level pin nets, and aliases from assign."""

    def __init__(self):
        self.name = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []

    def by_name(self):
        return {instance.name: instance for instance in self.instances}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {text.count(chr(10), 0, match.start()) + 1}: unexpected {value!r}")
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"netlist ends early, expected {expected or 'more'}")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"token {self.index}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"token {self.index}: expected a name, found {value!r}")
        self.index += 1
        return value

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.name = self.take_name()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                self.declaration(netlist)
            elif word == "assign":
                self.take()
                left = self.net_bits(netlist)
                self.take("=")
                right = self.net_bits(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
            else:
                self.instance(netlist)
        return netlist

    def declaration(self, netlist):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = 1 if msb >= lsb else -1
            bits = list(range(msb, lsb - step, -step))
        while True:
            name = self.take_name()
            if bits is not None:
                netlist.buses[name] = bits
            if kind in ("input", "output", "inout"):
                for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                    netlist.ports[bit] = kind
            if self.take() == ";":
                break

    def net_bits(self, netlist):
        """Bits of a connection, most significant first."""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.net_bits(netlist))
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        if kind == "number":
            self.take()
            digits = value.split("'")[1][1:]
            width = int(value.split("'")[0])
            digits = digits.rjust(width, "0")[-width:]
            return [CONSTANT_NETS.get(f"1'b{digit}", "<x>") for digit in digits]
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = 1 if index >= low else -1
                return [f"{name}[{bit}]" for bit in range(index, low - step, -step)]
            self.take("]")
            return [f"{name}[{index}]"]
        if name in netlist.buses:
            return [f"{name}[{bit}]" for bit in netlist.buses[name]]
        return [name]

    def instance(self, netlist):
        master = self.take_name()
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.net_bits(netlist)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        netlist.instances.append(Instance(name, master, pins))


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    try:
        return Parser(text).parse()
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None


# Liberty

class Cell:
    __slots__ = ("name", "inputs", "outputs", "functions", "kind")

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "logic"


LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function|bus_type|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
LIBERTY_SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable|memory)\s*\(")
LIBERTY_TYPE = re.compile(r"^\s*type\s*\(\s*\"?([^\")]+)\"?\s*\)")
LIBERTY_WIDTH = re.compile(r"^\s*bit_(from|to)\s*:\s*(\d+)")


def read_liberty(paths, wanted=None):
    """Cells by name: their pins, output functions and whether they hold state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        bus_types = {}
        cell = None
        type_name = None
        pin = None
        pin_is_bus = False
        with opener(path, "rt") as stream:
            for line in stream:
                if "(" not in line and ":" not in line:
                    continue
                match = LIBERTY_GROUP.match(line)
                if match:
                    group, name = match.groups()
                    if group == "cell":
                        cell = Cell(name) if wanted is None or name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None:
                        pin, pin_is_bus = name, group == "bus"
                        pin_bus_type = None
                    continue
                match = LIBERTY_TYPE.match(line)
                if match:
                    type_name = match.group(1)
                    bus_types[type_name] = [0, 0]
                    continue
                match = LIBERTY_WIDTH.match(line)
                if match and type_name is not None:
                    bus_types[type_name][0 if match.group(1) == "from" else 1] = int(match.group(2))
                    continue
                if cell is None:
                    continue
                if LIBERTY_SEQUENTIAL.match(line):
                    cell.kind = "state"
                    continue
                match = LIBERTY_ATTRIBUTE.match(line)
                if not match or pin is None:
                    continue
                key, value = match.groups()
                value = value.strip()
                if key == "clock_gating_integrated_cell":
                    cell.kind = "state"
                elif key == "bus_type":
                    pin_bus_type = value
                elif key == "direction":
                    bits = [pin]
                    if pin_is_bus:
                        high, low = bus_types.get(pin_bus_type, (None, None)) if pin_bus_type else (None, None)
                        if high is None:
                            raise NetlistError(f"{path}: bus {cell.name}/{pin} has no width")
                        bits = [f"{pin}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    if value == "output":
                        cell.outputs.extend(bits)
                    elif value == "input":
                        cell.inputs.extend(bits)
                elif key == "function":
                    cell.functions[pin] = value
    return cells


# Boolean functions of the Liberty syntax

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    """The expression as nested tuples: ('var', name), ('const', 0/1), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def primary():
        kind, value = peek()
        if kind is None:
            raise NetlistError(f"function {text!r} ends early")
        position[0] += 1
        if kind == "op" and value == "!":
            return ("not", primary())
        if kind == "op" and value == "(":
            node = expression()
            if peek() != ("op", ")"):
                raise NetlistError(f"function {text!r}: no closing parenthesis")
            position[0] += 1
            node = postfix(node)
            return node
        if kind in ("var", "const"):
            return postfix((kind, value))
        raise NetlistError(f"function {text!r}: unexpected {value!r}")

    def postfix(node):
        while peek() == ("op", "'"):
            position[0] += 1
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                position[0] += 1
                node = ("and", node, primary())
            elif kind in ("var", "const") or (kind == "op" and value in "(!"):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = term()
        while peek() == ("op", "^"):
            position[0] += 1
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek()[0] == "op" and peek()[1] in "+|":
            position[0] += 1
            node = ("or", node, xor_term())
        return node

    node = expression()
    if position[0] != len(tokens):
        raise NetlistError(f"function {text!r}: trailing tokens")
    return node


def evaluate(node, values, mask):
    """Bit-parallel value of an expression, values being integers of the same width."""
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(node, inputs):
    """The function over its inputs as an integer of 2**len(inputs) bits."""
    count = len(inputs)
    size = 1 << count
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(inputs):
        pattern = 0
        for row in range(size):
            if row >> index & 1:
                pattern |= 1 << row
        values[name] = pattern
    return evaluate(node, values, mask)


class Library:
    """Cell views that the ECO scripts need: pin roles and output truth tables."""

    def __init__(self, paths, wanted=None):
        self.cells = read_liberty(paths, wanted)
        self.tables = {}

    def cell(self, master):
        cell = self.cells.get(master)
        if cell is None:
            raise NetlistError(f"cell {master} is in no library read")
        return cell

    def table(self, master, output):
        key = (master, output)
        if key not in self.tables:
            cell = self.cell(master)
            text = cell.functions.get(output)
            if text is None:
                raise NetlistError(f"{master}/{output} has no function")
            self.tables[key] = truth_table(parse_function(text), cell.inputs)
        return self.tables[key]


def masters_of(*netlists):
    return {instance.master for netlist in netlists for instance in netlist.instances}


# Structural hashing
# Every net gets a node: a leaf (a register output, port or macro pin), a
# constant, or a function over nodes. A function node is keyed by its truth
# table over its support in node order, so buffers vanish, inverter pairs
# cancel, and two gates of any size or flavour that compute the same function
# of equal nodes share one node. Equal nodes are therefore equal functions.

class Structure:
    def __init__(self):
        self.keys = {}
        self.nodes = []
        self.zero = self.node(("const", 0))
        self.one = self.node(("const", 1))

    def node(self, key):
        index = self.keys.get(key)
        if index is None:
            index = len(self.nodes)
            self.keys[key] = index
            self.nodes.append(key)
        return index

    def leaf(self, name):
        return self.node(("leaf", name))

    def function(self, table, inputs):
        """The node of a gate with this truth table over these input nodes."""
        support = sorted(set(inputs))
        rows = 1 << len(support)
        position = {node: index for index, node in enumerate(support)}
        result = 0
        for row in range(rows):
            index = 0
            for pin, node in enumerate(inputs):
                if row >> position[node] & 1:
                    index |= 1 << pin
            if table >> index & 1:
                result |= 1 << row
        return self.reduced(result, support)

    def reduced(self, table, support):
        # Drop inputs that the function ignores
        variable = 0
        while variable < len(support):
            rows = 1 << len(support)
            low = high = 0
            kept = 0
            for row in range(rows):
                if row >> variable & 1:
                    continue
                low |= (table >> row & 1) << kept
                high |= (table >> (row | 1 << variable) & 1) << kept
                kept += 1
            if low == high:
                table = low
                support = support[:variable] + support[variable + 1:]
            else:
                variable += 1
        if not support:
            return self.one if table & 1 else self.zero
        if len(support) == 1 and table == 0b10:
            return support[0]
        if len(support) == 1 and table == 0b01:
            inner = self.nodes[support[0]]
            if inner[0] == "fn" and inner[1] == 0b01 and len(inner[2]) == 1:
                return inner[2][0]
            if support[0] == self.zero:
                return self.one
            if support[0] == self.one:
                return self.zero
        return self.node(("fn", table, tuple(support)))


def hash_netlist(structure, gates, leaf_of, library, resolve=lambda net: net):
    """Node of every net that the gates drive or read.

    gates is a list of (instance, cell) of combinational cells; leaf_of(net)
    gives the leaf name of a net that no gate drives, or None for an
    undriven net, which then gets a leaf of its own.
    """
    drivers = {}
    for instance, cell in gates:
        for pin in cell.outputs:
            net = resolve(instance.pins.get(pin))
            if net is not None:
                drivers[net] = (instance, cell, pin)
    nodes = {}

    def node_of(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in nodes:
                stack.pop()
                continue
            if net == "<0>":
                nodes[net] = structure.zero
                stack.pop()
                continue
            if net == "<1>":
                nodes[net] = structure.one
                stack.pop()
                continue
            driver = drivers.get(net)
            if driver is None:
                name = leaf_of(net)
                nodes[net] = structure.leaf(name if name is not None else ("undriven", net))
                stack.pop()
                continue
            instance, cell, pin = driver
            inputs = [resolve(instance.pins.get(name)) for name in cell.inputs]
            if any(net is None for net in inputs):
                nodes[net] = structure.leaf(("open input", instance.name))
                stack.pop()
                continue
            waiting = [net for net in inputs if net not in nodes]
            if waiting:
                if len(stack) > 200000:
                    raise NetlistError(f"logic too deep or looped at {instance.name}")
                stack.extend(waiting)
                continue
            stack.pop()
            table = library.table(instance.master, pin)
            nodes[net] = structure.function(table, [nodes[input_net] for input_net in inputs])
        return nodes[start]

    return node_of
