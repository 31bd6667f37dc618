#!/usr/bin/env python3
"""Test logic on the functional SRAM inputs of a gate-level netlist, and the clock gates on their clock pins."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SEAMS = 5
BANKS = ("ref", "even", "odd", "pyr")
PINS_PER_BANK = {"ref": 138, "even": 74, "odd": 74, "pyr": 74}
MACRO_CLOCK_PINS = {"clk"}

BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
TIE_CELLS = {"TIELO": "0", "TIEHI": "1"}
TEST_MUX_CELL = re.compile(r"^AO22x")
FLIP_FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
MACRO_NAME = re.compile(r"g_seam\[(\d+)\]\.u_slice\.u_(ref|even|odd|pyr)\.u_macro$")


class NetlistError(Exception):
    pass


# Tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[A-Za-z_]+)
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d[\d_]*)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

HARMLESS_DIRECTIVES = {"`timescale", "`celldefine", "`endcelldefine", "`default_nettype", "`resetall"}
UNSUPPORTED_WORDS = {
    "always", "initial", "reg", "parameter", "localparam", "defparam", "generate", "function",
    "task", "specify", "primitive", "integer", "real", "genvar", "for", "if", "case", "begin",
}


def plain_name(text):
    """An escaped identifier that is also a simple one names the same net."""
    if text.startswith("\\"):
        text = text[1:]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", text):
            return text
        return "\\" + text
    return text


def display_name(name):
    return name[1:] if name.startswith("\\") else name


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "directive":
            if value not in HARMLESS_DIRECTIVES:
                raise NetlistError(f"line {line_of(text, match.start())}: unsupported directive {value}")
            end = text.find("\n", match.start())
            if value in ("`timescale", "`default_nettype"):
                # These take the rest of the line, which the tokens below would misread.
                tokens.append(("skip_line", end if end >= 0 else len(text), match.start()))
            continue
        tokens.append((kind, value, match.start()))
    return drop_skipped_lines(tokens)


def drop_skipped_lines(tokens):
    kept = []
    skip_until = -1
    for kind, value, position in tokens:
        if kind == "skip_line":
            skip_until = value
            continue
        if position < skip_until:
            continue
        kept.append((kind, value, position))
    return kept


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def number_bits(text):
    """Bits of a literal, most significant first, as '0', '1', 'x' or 'z'."""
    text = re.sub(r"[\s_]", "", text)
    if "'" not in text:
        return list(format(int(text), "032b"))
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].lower().replace("?", "z")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if not digits.isdigit():
            return ["x"] * (int(size) if size else 32)
        bits = list(format(int(digits), "b"))
    else:
        width = bits_per_digit[base]
        bits = []
        for digit in digits:
            if digit in "xz":
                bits.extend([digit] * width)
            else:
                bits.extend(format(int(digit, 16), f"0{width}b"))
    if size:
        size = int(size)
        if len(bits) < size:
            fill = bits[0] if bits and bits[0] in "xz" else "0"
            bits = [fill] * (size - len(bits)) + bits
        bits = bits[-size:]
    return bits


# Parser

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.supplies = []


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def fail(self, message):
        position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        raise NetlistError(f"line {line_of(self.text, position)}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        if index < len(self.tokens):
            return self.tokens[index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail(f"netlist ends early, expected {expected or 'more'}")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        self.index += 1
        return plain_name(value)

    def take_integer(self):
        kind, value, _ = self.tokens[self.index]
        if kind != "number" or "'" in value:
            self.fail(f"expected an integer, found {value!r}")
        self.index += 1
        return int(value.replace("_", ""))

    def parse(self):
        modules = {}
        while self.index < len(self.tokens):
            word = self.peek()
            if word in ("module", "macromodule"):
                module = self.parse_module()
                if module.name in modules:
                    self.fail(f"module {module.name} is defined twice")
                modules[module.name] = module
            else:
                self.fail(f"unsupported construct {word!r} outside a module")
        if not modules:
            raise NetlistError("no module found")
        return modules

    def parse_range(self):
        self.take("[")
        msb = self.take_integer()
        self.take(":")
        lsb = self.take_integer()
        self.take("]")
        return (msb, lsb)

    def parse_module(self):
        self.take()
        module = Module(self.take_name())
        if self.peek() == "#":
            self.fail("module parameters are not expected in a netlist")
        if self.peek() == "(":
            self.take("(")
            if self.peek() in ("input", "output", "inout"):
                self.parse_ansi_ports(module)
            else:
                while self.peek() != ")":
                    module.ports.append(self.take_name())
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                self.fail("module has no endmodule")
            self.parse_item(module)
        self.take("endmodule")
        return module

    def parse_ansi_ports(self, module):
        direction = None
        width = None
        while True:
            if self.peek() in ("input", "output", "inout"):
                direction = self.take()
                width = None
                if self.peek() in ("wire", "tri"):
                    self.take()
                if self.peek() == "signed":
                    self.take()
                if self.peek() == "[":
                    width = self.parse_range()
            name = self.take_name()
            module.ports.append(name)
            module.directions[name] = direction
            module.ranges[name] = width
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(")")
            return

    def parse_item(self, module):
        word = self.peek()
        kind = self.tokens[self.index][0]
        if kind == "name" and word in ("input", "output", "inout"):
            self.parse_declaration(module, word)
        elif kind == "name" and word in ("wire", "tri", "supply0", "supply1"):
            self.parse_declaration(module, word)
        elif kind == "name" and word == "assign":
            self.take()
            while True:
                position = self.index
                lhs = self.parse_expression()
                self.take("=")
                rhs = self.parse_expression()
                module.assigns.append((lhs, rhs, position))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        elif kind == "name" and word in UNSUPPORTED_WORDS:
            self.fail(f"unsupported construct {word!r} in a netlist")
        elif kind in ("name", "escaped"):
            self.parse_instances(module)
        else:
            self.fail(f"unexpected {word!r}")

    def parse_declaration(self, module, word):
        self.take()
        if word in ("input", "output", "inout") and self.peek() in ("wire", "tri"):
            self.take()
        if self.peek() == "signed":
            self.take()
        width = self.parse_range() if self.peek() == "[" else None
        while True:
            position = self.index
            name = self.take_name()
            if self.peek() == "[":
                self.fail(f"array declaration of {name} is not expected in a netlist")
            if word in ("input", "output", "inout"):
                module.directions[name] = word
                module.ranges[name] = width
            elif name not in module.ranges or module.ranges[name] is None:
                module.ranges[name] = width
            if word in ("supply0", "supply1"):
                module.supplies.append((name, "0" if word == "supply0" else "1"))
            if self.peek() == "=":
                self.take("=")
                rhs = self.parse_expression()
                module.assigns.append(([("ref", name, None)], rhs, position))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def parse_instances(self, module):
        cell_type = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell_type} are not expected in a netlist")
        while True:
            position = self.index
            name = self.take_name()
            if self.peek() == "[":
                self.fail(f"instance array {name} is not expected in a netlist")
            self.take("(")
            connections = self.parse_connections()
            module.instances.append((cell_type, name, connections, position))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def parse_connections(self):
        if self.peek() == ")":
            self.take(")")
            return {}
        if self.peek() == ".":
            connections = {}
            while True:
                self.take(".")
                pin = self.take_name()
                self.take("(")
                if self.peek() == ")":
                    connections[pin] = None
                else:
                    connections[pin] = self.parse_expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(")")
                return connections
        connections = []
        while True:
            if self.peek() in (",", ")"):
                connections.append(None)
            else:
                connections.append(self.parse_expression())
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(")")
            return connections

    def parse_expression(self):
        """A list of parts, most significant first: ('ref', name, None | index | (msb, lsb)) or ('const', bits)."""
        kind, value, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)
        if value == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = self.take_integer()
                self.take("{")
                inner = self.parse_expression_list("}")
                self.take("}")
                return inner * count
            parts = self.parse_expression_list("}")
            self.take("}")
            return parts
        if kind == "number":
            self.take()
            return [("const", number_bits(value))]
        if kind in ("name", "escaped"):
            name = self.take_name()
            if self.peek() == "[":
                self.take("[")
                first = self.take_integer()
                if self.peek() == ":":
                    self.take(":")
                    second = self.take_integer()
                    self.take("]")
                    return [("ref", name, (first, second))]
                self.take("]")
                return [("ref", name, first)]
            return [("ref", name, None)]
        self.fail(f"unsupported expression at {value!r}")

    def parse_expression_list(self, closing):
        parts = []
        while True:
            parts.extend(self.parse_expression())
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() != closing:
                self.fail(f"expected {closing!r} in a concatenation")
            return parts


def read_modules(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    return Parser(text).parse()


# Cell library views

class Library:
    """Pin directions and widths from the kit's LEF files."""

    def __init__(self, lef_files):
        self.pins = {}
        self.supply_pins = defaultdict(set)
        self.classes = {}
        for path in lef_files:
            self.read(path)
        if not self.pins:
            raise NetlistError("no cell found in the LEF files")

    def read(self, path):
        macro = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                    self.classes[macro] = "CORE"
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    self.classes[macro] = words[1].rstrip(";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and pin not in self.supply_pins[macro]:
                    base, index = split_bit(pin)
                    direction, width = self.pins[macro].get(base, (words[1].lower(), 0))
                    self.pins[macro][base] = (direction, max(width, 1 if index is None else index + 1))
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    self.pins[macro].pop(split_bit(pin)[0], None)
                    self.supply_pins[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


def split_bit(pin):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if match:
        return match.group(1), int(match.group(2))
    return pin, None


def default_lef_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return []
    return sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))


# Elaboration

class Cell:
    __slots__ = ("name", "type", "pins")

    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.pins = {}


class Design:
    """A flattened netlist: leaf cells, their pin bits and the nets joining them."""

    def __init__(self, modules, top=None, library=None):
        self.modules = modules
        self.library = library
        self.parent = {}
        self.cells = []
        self.top = self.pick_top(top)
        self.elaborate(self.modules[self.top], "")

    def pick_top(self, top):
        if top is not None:
            if top not in self.modules:
                raise NetlistError(f"top module {top} is not in the netlist")
            return top
        used = {cell_type for module in self.modules.values() for cell_type, _, _, _ in module.instances}
        candidates = [name for name in self.modules if name not in used]
        if len(candidates) != 1:
            raise NetlistError(f"cannot tell the top module among {', '.join(sorted(candidates)) or 'none'}")
        return candidates[0]

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            following = parent.get(key, key)
            parent[key] = root
            key = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if isinstance(first, str) and isinstance(second, str):
            raise NetlistError(f"constants {first[1:]} and {second[1:]} are tied together")
        # Constants stay roots so that a net tied off reads as that constant.
        if isinstance(second, str):
            first, second = second, first
        self.parent[second] = first

    def bits(self, module, prefix, parts):
        keys = []
        for part in parts:
            if part[0] == "const":
                keys.extend("'" + bit for bit in part[1])
                continue
            _, name, select = part
            width = module.ranges.get(name)
            full = prefix + name
            if select is None:
                if width is None:
                    keys.append((full, None))
                else:
                    keys.extend((full, index) for index in span(width))
            elif isinstance(select, int):
                if width is None or select not in span(width):
                    raise NetlistError(f"{module.name}: bit {select} of {display_name(name)} is out of its range")
                keys.append((full, select))
            else:
                if width is None:
                    raise NetlistError(f"{module.name}: part select of scalar {display_name(name)}")
                indices = span(select)
                allowed = set(span(width))
                if any(index not in allowed for index in indices):
                    raise NetlistError(f"{module.name}: part select of {display_name(name)} is out of its range")
                keys.extend((full, index) for index in indices)
        return keys

    def elaborate(self, module, prefix):
        for name, value in module.supplies:
            for key in self.bits(module, prefix, [("ref", name, None)]):
                self.join(key, "'" + value)

        for lhs, rhs, _ in module.assigns:
            left = self.bits(module, prefix, lhs)
            right = self.bits(module, prefix, rhs)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.join(first, second)

        for cell_type, name, connections, _ in module.instances:
            instance_name = prefix + display_name(name)
            if cell_type in self.modules:
                self.elaborate_child(module, prefix, cell_type, instance_name, connections)
            else:
                self.add_cell(module, prefix, cell_type, instance_name, connections)

    def elaborate_child(self, module, prefix, cell_type, instance_name, connections):
        child = self.modules[cell_type]
        child_prefix = instance_name + "/"
        if isinstance(connections, list):
            if len(connections) > len(child.ports):
                raise NetlistError(f"{instance_name}: more connections than {cell_type} has ports")
            connections = dict(zip(child.ports, connections))
        for port, parts in connections.items():
            if port not in child.directions:
                raise NetlistError(f"{instance_name}: {cell_type} has no port {display_name(port)}")
            if parts is None:
                continue
            inner = self.bits(child, child_prefix, [("ref", port, None)])
            outer = self.bits(module, prefix, parts)
            if len(inner) != len(outer):
                raise NetlistError(f"{instance_name}: {len(outer)} bits on port {display_name(port)} of {len(inner)}")
            for first, second in zip(inner, outer):
                self.join(first, second)
        self.elaborate(child, child_prefix)

    def add_cell(self, module, prefix, cell_type, instance_name, connections):
        cell = Cell(instance_name, cell_type)
        if isinstance(connections, list):
            if connections:
                raise NetlistError(f"{instance_name}: connections by position to a library cell")
            connections = {}
        known = self.library.pins.get(cell_type) if self.library else None
        if self.library and known is None:
            raise NetlistError(f"{instance_name}: cell {cell_type} is in neither the netlist nor the LEF files")
        for pin, parts in connections.items():
            if parts is None or (self.library and pin in self.library.supply_pins[cell_type]):
                continue
            keys = self.bits(module, prefix, parts)
            if known is not None:
                if pin not in known:
                    raise NetlistError(f"{instance_name}: {cell_type} has no pin {pin}")
                width = known[pin][1]
                if len(keys) != width:
                    raise NetlistError(f"{instance_name}: {len(keys)} bits on pin {pin} of {width}")
            if len(keys) == 1:
                cell.pins[(pin, None)] = keys[0]
            else:
                for offset, key in enumerate(keys):
                    cell.pins[(pin, len(keys) - 1 - offset)] = key
        self.cells.append(cell)


def span(width):
    first, second = width
    step = -1 if first >= second else 1
    return list(range(first, second + step, step))


# Connectivity

class Nets:
    def __init__(self, design):
        self.design = design
        self.library = design.library
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        top = design.modules[design.top]
        for port, direction in top.directions.items():
            if direction == "input":
                for key in design.bits(top, "", [("ref", port, None)]):
                    self.drivers[design.find(key)].append(("port", port))
        for cell in design.cells:
            known = self.library.pins[cell.type]
            for (pin, index), key in cell.pins.items():
                root = design.find(key)
                if known[pin][0] == "output":
                    self.drivers[root].append((cell, pin, index))
                elif known[pin][0] == "input":
                    self.loads[root].append((cell, pin, index))

        self.names = defaultdict(list)
        keys = set(design.parent)
        keys.update(key for cell in design.cells for key in cell.pins.values())
        for key in keys:
            if isinstance(key, tuple):
                name = key[0] if key[1] is None else f"{key[0]}[{key[1]}]"
                self.names[design.find(key)].append(canonical(name))

    def net_of(self, cell, pin, index=None):
        key = cell.pins.get((pin, index))
        return None if key is None else self.design.find(key)

    def input_pin(self, cell):
        inputs = [pin for pin, (direction, _) in self.library.pins[cell.type].items() if direction == "input"]
        if len(inputs) != 1:
            raise NetlistError(f"{cell.name}: {cell.type} is taken for a buffer but has {len(inputs)} inputs")
        return inputs[0]

    def output_nets(self, cell):
        known = self.library.pins[cell.type]
        return [self.design.find(key) for (pin, _), key in cell.pins.items() if known[pin][0] == "output"]

    def trace(self, net):
        """Walk back through buffers and inverters. Returns the source and the cells passed."""
        passed = []
        seen = set()
        while True:
            if net is None:
                return ("open", None), passed
            if isinstance(net, str):
                return ("constant", net[1:]), passed
            if net in seen:
                return ("loop", None), passed
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                return ("undriven", None), passed
            if len(drivers) > 1:
                return ("contention", None), passed
            driver = drivers[0]
            if driver[0] == "port":
                return ("port", driver[1]), passed
            cell = driver[0]
            if BUFFER_CELL.match(cell.type):
                passed.append(cell)
                net = self.net_of(cell, self.input_pin(cell))
                continue
            return ("cell", cell), passed

    def cone(self, start_cells):
        """Combinational cells reached forward from the given cells' outputs."""
        reached = set()
        queue = [net for cell in start_cells for net in self.output_nets(cell)]
        while queue:
            net = queue.pop()
            for cell, _, _ in self.loads.get(net, []):
                if cell.name in reached or SEQUENTIAL_CELL.match(cell.type):
                    continue
                if self.library.classes.get(cell.type) == "BLOCK":
                    continue
                reached.add(cell.name)
                queue.extend(self.output_nets(cell))
        return reached


# Check

def describe(source, passed):
    kind, value = source
    through = f" through {len(passed)} buffer{'s' if len(passed) != 1 else ''}" if passed else ""
    if kind == "cell":
        return f"{value.type} {value.name}{through}"
    if kind == "constant":
        return f"constant {value}{through}"
    if kind == "port":
        return f"port {display_name(value)}{through}"
    return f"{kind} net{through}"


def slice_prefix(macro_name):
    """g_seam[2].u_slice. for the macro g_seam[2].u_slice/u_ref/u_macro"""
    parts = canonical(macro_name).rsplit(".", 2)
    return parts[0] + "." if len(parts) == 3 else ""


def canonical(name):
    return name.replace("\\", "").replace("/", ".")


def pin_label(pin, index):
    return pin if index is None else f"{pin}[{index}]"


def check(nets, functional_pattern, test_pattern, only=None):
    design = nets.design
    violations = []
    counts = {}

    macros = [cell for cell in design.cells if nets.library.classes.get(cell.type) == "BLOCK"]
    select_names = {}
    for role, pattern in (("functional", functional_pattern), ("test", test_pattern)):
        found = find_registers(nets, pattern)
        if not found:
            violations.append(f"no {role} select register matches /{pattern.pattern}/")
        for cell in found:
            select_names[cell.name] = role
    selects = [cell for cell in design.cells if cell.name in select_names]
    select_cone = nets.cone(selects)

    expected = {(seam, bank) for seam in range(SEAMS) for bank in BANKS}
    if only is not None:
        expected = {(seam, bank) for seam, bank in expected
                    if only.search(f"g_seam[{seam}].u_slice.u_{bank}.u_macro")}
        macros = [macro for macro in macros if only.search(canonical(macro.name))]
    for macro in macros:
        match = MACRO_NAME.search(canonical(macro.name))
        if not match or (int(match.group(1)), match.group(2)) not in expected:
            violations.append(f"{macro.name}: macro {macro.type} is not one of the seam banks")
            continue
        place = (int(match.group(1)), match.group(2))
        expected.discard(place)
        prefix = slice_prefix(macro.name)
        known = nets.library.pins[macro.type]
        pins = [(pin, index) for (pin, index) in sorted(macro.pins, key=lambda item: (item[0], item[1] or 0))
                if known[pin][0] == "input" and pin not in MACRO_CLOCK_PINS]
        passing = 0
        for pin, index in pins:
            problems = check_pin(nets, macro, pin, index, prefix, select_names, select_cone)
            if problems:
                violations.extend(f"{macro.name}/{pin_label(pin, index)}: {problem}" for problem in problems)
            else:
                passing += 1
        wanted = PINS_PER_BANK[place[1]]
        declared = sum(width for pin, (direction, width) in known.items()
                       if direction == "input" and pin not in MACRO_CLOCK_PINS)
        if len(pins) != wanted or declared != wanted:
            violations.append(f"{macro.name}: {len(pins)} input pins connected, {declared} in its LEF, {wanted} expected")
        counts[macro.name] = (macro.type, len(pins), passing)

    for seam, bank in sorted(expected):
        violations.append(f"g_seam[{seam}].u_slice/u_{bank}/u_macro: macro missing")
    return counts, violations


def find_registers(nets, pattern):
    """Flip-flops named by the pattern, or driving a net so named through buffers."""
    found = {}
    for cell in nets.design.cells:
        if FLIP_FLOP_CELL.match(cell.type) and pattern.search(canonical(cell.name)):
            found[cell.name] = cell
    for net, names in nets.names.items():
        if any(pattern.search(name) for name in names):
            source, _ = nets.trace(net)
            if source[0] == "cell" and FLIP_FLOP_CELL.match(source[1].type):
                found[source[1].name] = source[1]
    return list(found.values())


def check_pin(nets, macro, pin, index, prefix, select_names, select_cone):
    source, passed = nets.trace(nets.net_of(macro, pin, index))
    if source[0] != "cell" or not TEST_MUX_CELL.match(source[1].type):
        return [f"reaches {describe(source, passed)}, not a test multiplexer"]
    mux = source[1]

    # The inputs of each AND pair may have been swapped by timing repair, so
    # the select of a pair is whichever input comes from a select register.
    roles = {}
    for pair in (("A1", "A2"), ("B1", "B2")):
        found = {}
        for pin_name in pair:
            source, _ = nets.trace(nets.net_of(mux, pin_name))
            if source[0] == "cell" and source[1].name in select_names:
                found[pin_name] = select_names[source[1].name]
        if len(found) != 1:
            return [f"{mux.name}: AND pair {pair[0]}/{pair[1]} has {len(found)} inputs from select registers, not 1"]
        select_pin, role = next(iter(found.items()))
        if role in roles:
            return [f"{mux.name}: both AND pairs are selected by the {role} select"]
        roles[role] = pair[0] if select_pin == pair[1] else pair[1]

    problems = []
    functional_net = nets.net_of(mux, roles["functional"])
    functional_source, functional_passed = nets.trace(functional_net)
    walked = [functional_net] + [nets.net_of(cell, nets.input_pin(cell)) for cell in functional_passed]
    walked_names = [name for net in walked for name in nets.names.get(net, [])]
    on_test_path = [cell.name for cell in functional_passed if cell.name in select_cone]
    if functional_source[0] != "cell" or not FLIP_FLOP_CELL.match(functional_source[1].type):
        problems.append(f"functional input {mux.name}/{roles['functional']} comes from "
                        f"{describe(functional_source, functional_passed)}, not a request register")
    elif functional_source[1].name in select_names:
        problems.append(f"functional input {mux.name}/{roles['functional']} comes from a select register")
    elif not (canonical(functional_source[1].name).startswith(prefix)
              or any(name.startswith(prefix) for name in walked_names)):
        problems.append(f"functional input {mux.name}/{roles['functional']} comes from "
                        f"{functional_source[1].name}, outside {prefix.rstrip('.')}")
    if on_test_path:
        problems.append(f"functional path passes {on_test_path[0]}, which the test select reaches")

    test_source, test_passed = nets.trace(nets.net_of(mux, roles["test"]))
    if test_source[0] != "cell" or not FLIP_FLOP_CELL.match(test_source[1].type):
        problems.append(f"test input {mux.name}/{roles['test']} comes from "
                        f"{describe(test_source, test_passed)}, not a BIST register")
    return problems


# Macro clock pins

def inversions(cells):
    return sum(1 for cell in cells if INVERTER_CELL.match(cell.type))


def walked_nets(nets, net, passed):
    """Each net from the start back through the buffers passed, with its inversion count."""
    walked = [(net, 0)]
    for offset, cell in enumerate(passed):
        walked.append((nets.net_of(cell, nets.input_pin(cell)), inversions(passed[:offset + 1]) % 2))
    return walked


def constant_level(source, passed):
    kind, value = source
    if kind == "constant" and value in ("0", "1"):
        level = value
    elif kind == "cell" and value.type[:5] in TIE_CELLS:
        level = TIE_CELLS[value.type[:5]]
    else:
        return None
    return level if inversions(passed) % 2 == 0 else "1" if level == "0" else "0"


def check_macro_clock(nets, macro, clock_port):
    """The macro's clock source: 'gate', 'tree' or 'other', and the problems found there."""
    clock_pins = [(pin, index) for pin, index in macro.pins if pin in MACRO_CLOCK_PINS]
    if len(clock_pins) != 1:
        return "other", [f"{len(clock_pins)} clock pins connected, 1 expected"]
    pin, index = clock_pins[0]
    source, passed = nets.trace(nets.net_of(macro, pin, index))
    label = f"clock pin {pin_label(pin, index)}"
    if inversions(passed) % 2:
        return "other", [f"{label} reaches {describe(source, passed)}, inverted"]
    if source[0] == "port":
        if display_name(source[1]) != clock_port:
            return "other", [f"{label} reaches {describe(source, passed)}, not the clock {clock_port}"]
        return "tree", []
    if source[0] != "cell" or not CLOCK_GATE_CELL.match(source[1].type):
        return "other", [f"{label} reaches {describe(source, passed)}, neither the clock tree nor a clock gate"]

    gate = source[1]
    problems = []
    test_source, test_passed = nets.trace(nets.net_of(gate, "SE"))
    if constant_level(test_source, test_passed) != "0":
        problems.append(f"clock gate {gate.name}: test enable SE is on {describe(test_source, test_passed)}, "
                        f"not a constant low")

    enable_net = nets.net_of(gate, "ENA")
    chip_enable_net = nets.net_of(macro, "ce_in")
    enable_source, enable_passed = nets.trace(enable_net)
    chip_enable_source, chip_enable_passed = nets.trace(chip_enable_net)
    if enable_net is None or chip_enable_net is None:
        shared = set()
    else:
        shared = (set(walked_nets(nets, enable_net, enable_passed))
                  & set(walked_nets(nets, chip_enable_net, chip_enable_passed)))
    if not shared:
        inverted = (enable_source == chip_enable_source
                    and inversions(enable_passed) % 2 != inversions(chip_enable_passed) % 2)
        problems.append(f"clock gate {gate.name}: enable ENA is on {describe(enable_source, enable_passed)}"
                        f"{', inverted' if inverted else ''}, "
                        f"not the macro's ce_in from {describe(chip_enable_source, chip_enable_passed)}")
    return "gate", problems


def check_macro_clocks(nets, clock_port, only=None):
    sources = {}
    violations = []
    for macro in nets.design.cells:
        if nets.library.classes.get(macro.type) != "BLOCK":
            continue
        if only is not None and not only.search(canonical(macro.name)):
            continue
        if not any(pin in MACRO_CLOCK_PINS for pin in nets.library.pins[macro.type]):
            continue
        kind, problems = check_macro_clock(nets, macro, clock_port)
        sources[macro.name] = kind
        violations.extend(f"{macro.name}: {problem}" for problem in problems)
    return sources, violations


def clock_summary(sources, violations):
    gated = sum(1 for kind in sources.values() if kind == "gate")
    tree = sum(1 for kind in sources.values() if kind == "tree")
    other = len(sources) - gated - tree
    if not sources:
        return "macro clocks: no macro clock pin found"
    parts = []
    if gated:
        failing = {violation.split(": ", 1)[0] for violation in violations}
        passing = sum(1 for name, kind in sources.items() if kind == "gate" and name not in failing)
        parts.append(f"{gated} through clock gates, {passing} of them pass")
    if tree or not gated:
        parts.append(f"{tree} from the clock tree")
    if other:
        parts.append(f"{other} from elsewhere")
    if not gated:
        parts.append("no clock gate to judge")
    return "macro clocks: " + ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, if the netlist holds several")
    parser.add_argument("--lef", action="append", help="LEF file for pin directions (default: the platform's)")
    parser.add_argument("--functional-select", default=r"(^|\.)func_select(\$\S*|_reg)?$",
                        help="expression for the functional select register or its output net, '.' between levels")
    parser.add_argument("--test-select", default=r"(^|\.)bist_select(\$\S*|_reg)?$",
                        help="expression for the BIST select register or its output net, '.' between levels")
    parser.add_argument("--only", help="check only the macros whose names (with '.' for '/') match this expression")
    parser.add_argument("--clock-port", default="clk", help="clock port whose tree may reach a macro's clock pin")
    parser.add_argument("--quiet", action="store_true", help="print only the totals and the violations")
    options = parser.parse_args()

    try:
        lef_files = options.lef or default_lef_files()
        if not lef_files:
            raise NetlistError("no LEF files: give --lef or set FLOW_HOME")
        library = Library(lef_files)
        design = Design(read_modules(options.netlist), options.top, library)
        nets = Nets(design)
        only = re.compile(options.only) if options.only else None
        counts, violations = check(nets, re.compile(options.functional_select), re.compile(options.test_select), only)
        clock_sources, clock_violations = check_macro_clocks(nets, options.clock_port, only)
    except NetlistError as error:
        print(f"ERROR: {options.netlist}: {error}")
        return 2

    total_pins = sum(pins for _, pins, _ in counts.values())
    total_passing = sum(passing for _, _, passing in counts.values())
    width = max([len(name) for name in counts] + [5])
    if not options.quiet:
        print(f"{'macro':<{width}}  {'type':<16}  {'pins':>5}  {'pass':>5}  clock")
        for name in sorted(counts):
            cell_type, pins, passing = counts[name]
            print(f"{name:<{width}}  {cell_type:<16}  {pins:>5}  {passing:>5}  {clock_sources.get(name, '-')}")
    print(f"{'total':<{width}}  {len(counts):>3} macros        {total_pins:>5}  {total_passing:>5}")
    print(clock_summary(clock_sources, clock_violations))

    if total_pins == 0:
        violations.append("no macro input pin found")
    if not clock_sources:
        violations.append("no macro clock pin found")
    violations.extend(clock_violations)
    for violation in violations:
        print(f"VIOLATION: {violation}")
    print(f"{len(violations)} violations")
    print("FAIL" if violations else "PASS")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
