#!/usr/bin/env python3
"""Layer-by-layer comparison of two routed DEFs of the same block, for a metal-only ECO."""

import argparse
import os
import sys
import time
import traceback
from collections import Counter, defaultdict

DEFAULT_HELD = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLACE_KEYWORDS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Sections whose statements are only counted and kept as text
TEXT_SECTIONS = {"NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES",
                 "SLOTS", "COMPONENTMASKSHIFT"}
LIST_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS"} | TEXT_SECTIONS
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
REQUIRED = ["DESIGN", "DIEAREA", "ROW", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"]


class ParseError(Exception):
    """The input does not read: exit 2. The token, where known, finds the line it stands on."""

    def __init__(self, message, token=None):
        super().__init__(message)
        self.token = token


# Technology LEF
def read_tech(path):
    """Layer types and the layers of each fixed via of the technology LEF."""
    if not os.path.isfile(path):
        raise ParseError(f"technology LEF {path} not found")
    types = {}
    vias = {}
    block = None
    name = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = words[0], words[1]
                    if block == "VIA":
                        vias[name] = []
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = words[0], words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = None
            elif block == "LAYER" and words[0] == "TYPE":
                types[name] = words[1]
            elif block == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
    if not types or not vias:
        raise ParseError(f"{path} has no layers or vias; is it a technology LEF?")
    return types, vias


# DEF reading
class Layout:
    def __init__(self):
        self.header = defaultdict(list)
        self.declared = {}
        self.counted = Counter()
        self.text_sections = defaultdict(list)
        self.vias = {}
        self.via_text = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.connections = {}
        self.specials = {}
        self.blockages = defaultdict(Counter)
        self.fills = defaultdict(Counter)
        self.net_text = {}
        self.redefined = False


def statements(path):
    """Yield (section, line number, tokens) for every statement of a DEF, strictly by section."""
    section = None
    tokens = []
    start = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                keyword = words[0]
                if keyword == "END" and len(words) == 2 and words[1] == "DESIGN":
                    yield None, number, ["END", "DESIGN"]
                    return
                if keyword in LIST_SECTIONS and len(words) == 3 and words[2] == ";":
                    section = keyword
                    yield section, number, words
                    continue
                if keyword in TEXT_SECTIONS and len(words) == 1:
                    section = keyword
                    yield section, number, words
                    continue
                if keyword in HEADER_STATEMENTS and words[-1] == ";":
                    yield "HEADER", number, words
                    continue
                raise ParseError(f"{path}: unparsed line {number}: {line.strip()[:100]}")
            if not tokens:
                if words[0] == "END":
                    if len(words) != 2 or words[1] != section:
                        raise ParseError(f"{path}: unparsed line {number}: {line.strip()[:100]} (in {section})")
                    yield section, number, ["END"]
                    section = None
                    continue
                if words[0] != "-" and section not in ("PROPERTYDEFINITIONS", "STYLES"):
                    raise ParseError(f"{path}: unparsed line {number}: {line.strip()[:100]} (in {section})")
                start = number
            tokens.extend(words)
            if words[-1] == ";":
                yield section, start, tokens
                tokens = []
    raise ParseError(f"{path}: no END DESIGN; the file is cut short")


def point(tokens, position, previous, where):
    """Read '( x y [ext] )' at position; '*' repeats the previous coordinate."""
    if tokens[position] != "(":
        raise ParseError(f"{where}: unparsed '{tokens[position]}' where a point was expected", tokens[position])
    if tokens[position + 3] == ")":
        values = tokens[position + 1:position + 3]
        close = position + 3
    elif tokens[position + 4] == ")":
        values = tokens[position + 1:position + 4]
        close = position + 4
    else:
        raise ParseError(f"{where}: point {' '.join(tokens[position:position + 5])} does not parse")
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
    except (TypeError, ValueError):
        raise ParseError(f"{where}: point ( {' '.join(values)} ) does not parse") from None
    return (x, y), extension, close + 1


class Shapes:
    """Shapes of one net, counted by layer; vias count on their cut layer."""

    def __init__(self, types, vias):
        self.types = types
        self.vias = vias
        self.by_layer = defaultdict(list)

    def via_layers(self, name, where):
        layers = self.vias.get(name)
        if layers is None:
            raise ParseError(f"{where}: unparsed '{name}', neither a route keyword nor a via of the DEF "
                             "or the technology LEF", name)
        return layers

    def regular(self, tokens, position, rule, where):
        """Regular wiring from its first layer name to the next '+' or the end."""
        end = len(tokens)
        while True:
            layer = tokens[position]
            if self.types.get(layer) != "ROUTING":
                raise ParseError(f"{where}: unparsed '{layer}' where a routing layer was expected", layer)
            position += 1
            width = rule
            if tokens[position] == "TAPER":
                width = "taper"
                position += 1
            elif tokens[position] == "TAPERRULE":
                width = "taperrule " + tokens[position + 1]
                position += 2
            if tokens[position] == "STYLE":
                width += " style " + tokens[position + 1]
                position += 2
            previous, extension, position = point(tokens, position, None, where)
            mask = ""
            placed = False
            while position < end:
                token = tokens[position]
                if token == "(":
                    current, current_extension, position = point(tokens, position, previous, where)
                    ends = sorted([(previous, extension), (current, current_extension)],
                                  key=lambda item: item[0])
                    self.by_layer[layer].append(("wire", width, ends[0][0], ends[0][1], ends[1][0], ends[1][1], mask))
                    previous, extension, mask, placed = current, current_extension, "", True
                elif token == "MASK":
                    mask = "mask " + tokens[position + 1]
                    position += 2
                elif token == "RECT":
                    if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                        raise ParseError(f"{where}: RECT {' '.join(tokens[position + 1:position + 7])} does not parse")
                    try:
                        left, bottom, right, top = (int(value) for value in tokens[position + 2:position + 6])
                    except ValueError:
                        raise ParseError(f"{where}: RECT {' '.join(tokens[position + 1:position + 7])} does not parse") from None
                    self.by_layer[layer].append(("rect", previous[0] + left, previous[1] + bottom,
                                                 previous[0] + right, previous[1] + top, mask))
                    mask, placed = "", True
                    position += 7
                elif token == "VIRTUAL":
                    current, _, position = point(tokens, position + 1, previous, where)
                    self.by_layer[layer].append(("virtual", previous, current))
                    previous, extension, placed = current, None, True
                elif token in ("NEW", "+"):
                    break
                else:
                    layers = self.via_layers(token, where)
                    position += 1
                    orient = ""
                    if position < end and tokens[position] in ORIENTS:
                        orient = tokens[position]
                        position += 1
                    cut, layer = self.via_cut(token, layers, layer, where)
                    self.by_layer[cut].append(("via", token, previous, orient, mask))
                    mask, extension, placed = "", None, True
            if not placed:
                self.by_layer[layer].append(("dot", width, previous, extension))
            if position >= end or tokens[position] == "+":
                return position
            position += 1

    def via_cut(self, name, layers, layer, where):
        """Cut layer of a via, and the metal layer a path goes on with after it."""
        cuts = [item for item in layers if self.types.get(item) == "CUT"]
        metals = [item for item in layers if self.types.get(item) == "ROUTING"]
        if len(cuts) != 1 or len(metals) != 2:
            raise ParseError(f"{where}: via {name} has layers {' '.join(layers)}")
        if layer == metals[0]:
            return cuts[0], metals[1]
        if layer == metals[1]:
            return cuts[0], metals[0]
        raise ParseError(f"{where}: via {name} ({' '.join(layers)}) placed on {layer}")

    def special(self, tokens, position, where):
        """Special wiring: layer, width, optional SHAPE and STYLE, then points and vias."""
        end = len(tokens)
        while True:
            layer = tokens[position]
            if self.types.get(layer) != "ROUTING":
                raise ParseError(f"{where}: unparsed '{layer}' where a routing layer was expected", layer)
            width = tokens[position + 1]
            if not width.isdigit():
                raise ParseError(f"{where}: unparsed width '{width}'", width)
            width = "width " + width
            position += 2
            shape = ""
            while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                shape += f" {tokens[position + 1].lower()} {tokens[position + 2]}"
                position += 3
            previous, extension, position = point(tokens, position, None, where)
            mask = ""
            placed = False
            while position < end:
                token = tokens[position]
                if token == "(":
                    current, current_extension, position = point(tokens, position, previous, where)
                    ends = sorted([(previous, extension), (current, current_extension)], key=lambda item: item[0])
                    self.by_layer[layer].append(("wire", width + shape, ends[0][0], ends[0][1],
                                                 ends[1][0], ends[1][1], mask))
                    previous, extension, mask, placed = current, current_extension, "", True
                elif token == "MASK":
                    mask = "mask " + tokens[position + 1]
                    position += 2
                elif token in ("NEW", "+"):
                    break
                else:
                    layers = self.via_layers(token, where)
                    position += 1
                    array = ""
                    if position < end and tokens[position] == "DO":
                        if tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                            raise ParseError(f"{where}: via array {' '.join(tokens[position:position + 7])} does not parse")
                        array = " ".join(tokens[position:position + 7])
                        position += 7
                    cut, layer = self.via_cut(token, layers, layer, where)
                    self.by_layer[cut].append(("via", token, previous, shape.strip() + array, mask))
                    mask, extension, placed = "", None, True
            if not placed:
                self.by_layer[layer].append(("dot", width + shape, previous, extension))
            if position >= end or tokens[position] == "+":
                return position
            position += 1

    def counted(self):
        return {layer: Counter(shapes) for layer, shapes in self.by_layer.items()}


def connections_of(tokens, where):
    """Pins of a net up to its first '+', and where they end."""
    pins = []
    position = 2
    end = len(tokens)
    while position < end and tokens[position] != "+":
        if tokens[position] == "MUSTJOIN":
            position += 1
            continue
        if tokens[position] != "(":
            raise ParseError(f"{where}: unparsed '{tokens[position]}' where a pin '( INSTANCE PIN )' was expected",
                             tokens[position])
        try:
            close = tokens.index(")", position)
        except ValueError:
            raise ParseError(f"{where}: a pin has no ')'") from None
        pins.append(" ".join(tokens[position + 1:close]))
        position = close + 1
    return pins, position


# Options of a net that take a fixed number of values
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "PATTERN": 1, "WEIGHT": 1, "ESTCAP": 1, "XTALK": 1, "FREQUENCY": 1,
               "ORIGINAL": 1, "SHIELDNET": 1, "PROPERTY": 2, "FIXEDBUMP": 0, "VOLTAGE": 1}


def read_net(tokens, types, vias, where):
    name = tokens[1]
    pins, position = connections_of(tokens, where)
    shapes = Shapes(types, vias)
    rule = "default width"
    for index in range(position, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            rule = "rule " + tokens[index + 2]
    end = len(tokens)
    while position < end:
        if tokens[position] != "+" or position + 1 >= end:
            raise ParseError(f"{where}: unparsed '{tokens[position]}'", tokens[position])
        keyword = tokens[position + 1]
        if keyword in ROUTE_KEYWORDS:
            position = shapes.regular(tokens, position + 2, rule, where)
        elif keyword == "NONDEFAULTRULE":
            position += 3
        elif keyword == "SUBNET":
            subnet = ["-", tokens[position + 2]] + tokens[position + 3:]
            sub_pins, sub_position = connections_of(subnet, where)
            pins += sub_pins
            position = position + 3 + sub_position - 2
            if subnet[sub_position:sub_position + 1] == ["NONDEFAULTRULE"]:
                position += 2
            while position < end and tokens[position] in ROUTE_KEYWORDS:
                position = shapes.regular(tokens, position + 1, rule, where)
        elif keyword in NET_OPTIONS:
            position += 2 + NET_OPTIONS[keyword]
        else:
            raise ParseError(f"{where}: unparsed net option '+ {keyword}'", keyword)
    return name, pins, shapes.counted()


def read_special(tokens, types, vias, where):
    name = tokens[1]
    _, position = connections_of(tokens, where)
    shapes = Shapes(types, vias)
    end = len(tokens)
    while position < end:
        if tokens[position] != "+" or position + 1 >= end:
            raise ParseError(f"{where}: unparsed '{tokens[position]}'", tokens[position])
        keyword = tokens[position + 1]
        if keyword in ROUTE_KEYWORDS:
            position = shapes.special(tokens, position + 2, where)
        elif keyword == "SHIELD":
            position = shapes.special(tokens, position + 3, where)
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[position + 2]
            stop = position + 3
            while stop < end and tokens[stop] != "+":
                stop += 1
            shapes.by_layer[layer].append((keyword.lower(), " ".join(tokens[position + 3:stop])))
            position = stop
        elif keyword == "VIA":
            layers = shapes.via_layers(tokens[position + 2], where)
            cut, _ = shapes.via_cut(tokens[position + 2], layers, [item for item in layers if types.get(item) == "ROUTING"][0], where)
            stop = position + 3
            while stop < end and tokens[stop] != "+":
                stop += 1
            shapes.by_layer[cut].append(("via", tokens[position + 2], " ".join(tokens[position + 3:stop])))
            position = stop
        elif keyword == "WIDTH":
            position += 4
        elif keyword in NET_OPTIONS:
            position += 2 + NET_OPTIONS[keyword]
        else:
            raise ParseError(f"{where}: unparsed special net option '+ {keyword}'", keyword)
    return name, shapes.counted()


def read_component(tokens, where):
    if len(tokens) < 4:
        raise ParseError(f"{where}: component does not parse")
    name, master = tokens[1], tokens[2]
    status, location, orient = "UNPLACED", None, ""
    position = 3
    end = len(tokens) - 1
    while position < end:
        if tokens[position] != "+":
            raise ParseError(f"{where}: unparsed '{tokens[position]}'", tokens[position])
        keyword = tokens[position + 1]
        if keyword in PLACE_KEYWORDS and keyword != "UNPLACED":
            location, _, after = point(tokens, position + 2, None, where)
            orient = tokens[after]
            if orient not in ORIENTS:
                raise ParseError(f"{where}: orientation '{orient}' does not parse")
            status = keyword
            position = after + 1
        elif keyword == "UNPLACED":
            position += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            position += 3
        elif keyword == "PROPERTY":
            position += 4
        elif keyword == "HALO":
            position += 7 if tokens[position + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            position += 5
        else:
            raise ParseError(f"{where}: unparsed component option '+ {keyword}'", keyword)
    return name, (master, status, location, orient)


def read_def_vias(tokens, where):
    """Layers of a via of the DEF's VIAS section, from LAYERS or its RECTs and POLYGONs."""
    layers = []
    for position, word in enumerate(tokens):
        if word == "LAYERS":
            layers += tokens[position + 1:position + 4]
        elif word in ("RECT", "POLYGON") and tokens[position - 1] == "+":
            if tokens[position + 1] not in layers:
                layers.append(tokens[position + 1])
    if not layers:
        raise ParseError(f"{where}: via {tokens[1]} names no layers")
    return layers


def read_statement(layout, section, tokens, types, where, reference):
    # A net written exactly as in the reference DEF takes the reference's shapes
    if section == "NETS":
        name = tokens[1]
        text = " ".join(tokens)
        if reference is not None and reference.net_text.get(name) == text and not reference.redefined:
            layout.nets[name] = reference.nets[name]
            layout.connections[name] = reference.connections[name]
        else:
            name, pins, shapes = read_net(tokens, types, layout.vias, where)
            layout.nets[name] = shapes
            layout.connections[name] = sorted(pins)
        if reference is None:
            layout.net_text[name] = text
    elif section == "SPECIALNETS":
        name = tokens[1]
        text = " ".join(tokens)
        if reference is not None and reference.net_text.get("special " + name) == text and not reference.redefined:
            layout.specials[name] = reference.specials[name]
        else:
            name, shapes = read_special(tokens, types, layout.vias, where)
            layout.specials[name] = shapes
        if reference is None:
            layout.net_text["special " + name] = text
    elif section == "COMPONENTS":
        name, place = read_component(tokens, where)
        layout.components[name] = place
    elif section == "PINS":
        layout.pins[tokens[1]] = " ".join(tokens)
    elif section == "VIAS":
        layout.vias[tokens[1]] = read_def_vias(tokens, where)
        layout.via_text[tokens[1]] = " ".join(tokens)
        if reference is not None and reference.via_text.get(tokens[1], layout.via_text[tokens[1]]) != layout.via_text[tokens[1]]:
            reference.redefined = True
    elif section == "BLOCKAGES":
        layer = tokens[2] if tokens[1] == "LAYER" else tokens[1]
        layout.blockages[layer][" ".join(tokens)] += 1
    elif section == "FILLS":
        if tokens[1] == "LAYER":
            layout.fills[tokens[2]][" ".join(tokens)] += 1
        elif tokens[1] == "VIA":
            layers = layout.vias.get(tokens[2])
            if layers is None:
                raise ParseError(f"{where}: fill via {tokens[2]} is not defined", tokens[2])
            cut = [item for item in layers if types.get(item) == "CUT"]
            layout.fills[cut[0] if cut else tokens[2]][" ".join(tokens)] += 1
        else:
            raise ParseError(f"{where}: unparsed fill '{tokens[1]}'", tokens[1])
    else:
        layout.text_sections[section].append(" ".join(tokens))


def token_line(path, start, token):
    """Number of the first line from start on that holds the token, for the message."""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if number >= start and token in line.split():
                return number
    return start


def read_def(path, types, tech_vias, reference=None):
    if not os.path.isfile(path):
        raise ParseError(f"DEF {path} not found")
    layout = Layout()
    layout.vias = dict(tech_vias)
    for section, number, tokens in statements(path):
        if section is None:
            continue
        if section == "HEADER":
            layout.header[tokens[0]].append(" ".join(tokens))
        elif tokens[0] == section:
            if len(tokens) == 3:
                try:
                    layout.declared[section] = int(tokens[1])
                except ValueError:
                    raise ParseError(f"{path}: unparsed line {number}: {' '.join(tokens)}") from None
            else:
                layout.declared.setdefault(section, None)
        elif tokens[0] == "END":
            continue
        else:
            layout.counted[section] += 1
            try:
                read_statement(layout, section, tokens[:-1], types, f"{tokens[1]} (statement from line {number})",
                               reference)
            except ParseError as error:
                if error.token is None:
                    raise ParseError(f"{path}: {error}") from None
                raise ParseError(f"{path}: unparsed line {token_line(path, number, error.token)}: {error}") from None
            except IndexError:
                raise ParseError(f"{path}: unparsed line {number}: {section} statement {tokens[1]} ends early") from None

    # Every section must be there and hold as many statements as it declares
    missing = [name for name in REQUIRED if name not in layout.header and name not in layout.declared]
    if missing:
        raise ParseError(f"{path} has no {' or '.join(missing)} section")
    for section, declared in layout.declared.items():
        if declared is not None and declared != layout.counted[section]:
            raise ParseError(f"{path}: {section} declares {declared} statements but holds {layout.counted[section]}")
    return layout


# Comparison
def describe(layer, shape):
    kind = shape[0]
    if kind == "wire":
        _, width, first, first_extension, second, second_extension, mask = shape
        ends = []
        for place, extension in ((first, first_extension), (second, second_extension)):
            ends.append(f"( {place[0]} {place[1]}{'' if extension is None else ' ' + str(extension)} )")
        return f"{layer} wire {ends[0]} {ends[1]} {width} {mask}".rstrip()
    if kind == "rect":
        _, left, bottom, right, top, mask = shape
        return f"{layer} patch ( {left} {bottom} ) ( {right} {top} ) {mask}".rstrip()
    if kind == "via" and len(shape) == 5:
        _, name, place, extra, mask = shape
        return f"{layer} via {name} at ( {place[0]} {place[1]} ) {extra} {mask}".rstrip()
    if kind == "virtual":
        return f"{layer} virtual ( {shape[1][0]} {shape[1][1]} ) ( {shape[2][0]} {shape[2][1]} )"
    return f"{layer} {' '.join(str(item) for item in shape)}"


class Difference:
    def __init__(self):
        self.nets = Counter()
        self.added = Counter()
        self.removed = Counter()
        self.changed_nets = []
        self.shapes = defaultdict(list)

    def compare(self, name, start, final, changed_vias):
        changed = False
        for layer in set(start) | set(final):
            before = start.get(layer, Counter())
            after = final.get(layer, Counter())
            if changed_vias and layer in changed_vias:
                after = Counter({(shape + ("redefined",) if shape[0] == "via" and shape[1] in changed_vias[layer]
                                  else shape): count for shape, count in after.items()})
            if before == after:
                continue
            added = after - before
            removed = before - after
            changed = True
            self.nets[layer] += 1
            self.added[layer] += sum(added.values())
            self.removed[layer] += sum(removed.values())
            for shape, count in sorted(added.items(), key=str):
                self.shapes[layer].append((name, "added", count, describe(layer, shape)))
            for shape, count in sorted(removed.items(), key=str):
                self.shapes[layer].append((name, "removed", count, describe(layer, shape)))
        if changed:
            self.changed_nets.append(name)


def compare_cells(start, final):
    changes = defaultdict(list)
    for name, (master, status, location, orient) in start.components.items():
        other = final.components.get(name)
        if other is None:
            changes["removed"].append(f"{name} ({master})")
            continue
        if other[0] != master:
            changes["resized"].append(f"{name} from {master} to {other[0]}")
        if other[2] != location or other[3] != orient:
            where = f"( {location[0]} {location[1]} ) {orient}" if location else "unplaced"
            to = f"( {other[2][0]} {other[2][1]} ) {other[3]}" if other[2] else "unplaced"
            changes["moved"].append(f"{name} from {where} to {to}")
        if other[1] != status:
            changes["status changed"].append(f"{name} from {status} to {other[1]}")
    for name, (master, status, location, orient) in final.components.items():
        if name not in start.components:
            where = f"( {location[0]} {location[1]} ) {orient}" if location else "unplaced"
            changes["added"].append(f"{name} ({master} at {where})")
    return changes


def compare_floorplan(start, final):
    changes = []
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if start.header.get(keyword) != final.header.get(keyword):
            changes.append(f"{keyword} changed: {' '.join(start.header.get(keyword, ['none']))} -> "
                           f"{' '.join(final.header.get(keyword, ['none']))}")
    if sorted(start.header["ROW"]) != sorted(final.header["ROW"]):
        rows = Counter(start.header["ROW"])
        rows.subtract(Counter(final.header["ROW"]))
        changes.append(f"rows changed: {sum(1 for value in rows.values() if value > 0)} rows removed, "
                       f"{sum(1 for value in rows.values() if value < 0)} added")
    for name in sorted(set(start.pins) | set(final.pins)):
        if name not in final.pins:
            changes.append(f"pin {name} removed")
        elif name not in start.pins:
            changes.append(f"pin {name} added")
        elif start.pins[name] != final.pins[name]:
            changes.append(f"pin {name} changed")
    return changes


def via_redefinitions(start, final, types):
    """Vias of the same name defined differently in the two DEFs, by cut layer."""
    changed = defaultdict(set)
    for name, text in final.via_text.items():
        if name in start.vias and start.via_text.get(name) != text:
            cuts = [item for item in final.vias[name] if types.get(item) == "CUT"]
            for cut in cuts:
                changed[cut].add(name)
    return changed


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout the ECO starts from")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--tech-lef", default=os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--held", nargs="+", default=DEFAULT_HELD, metavar="LAYER")
    parser.add_argument("--max-nets", type=int, help="fail when more nets than this change their wiring")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    started = time.time()
    try:
        types, tech_vias = read_tech(args.tech_lef)
        unknown = [layer for layer in args.held if layer not in types]
        if unknown:
            raise ParseError(f"held layer {' '.join(unknown)} is not a layer of {args.tech_lef}")
        start = read_def(args.start, types, tech_vias)
        final = read_def(args.final, types, tech_vias, start)
    except ParseError as error:
        print(f"def_layer_compare: {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"def_layer_compare: {error}", file=sys.stderr)
        return 2
    parsed = time.time()

    cells = compare_cells(start, final)
    floorplan = compare_floorplan(start, final)
    changed_vias = via_redefinitions(start, final, types)

    wiring = Difference()
    for name in sorted(set(start.nets) | set(final.nets)):
        wiring.compare(name, start.nets.get(name, {}), final.nets.get(name, {}), changed_vias)
    special = Difference()
    for name in sorted(set(start.specials) | set(final.specials)):
        special.compare(name, start.specials.get(name, {}), final.specials.get(name, {}), changed_vias)
    for title, start_shapes, final_shapes in (("fills", start.fills, final.fills),
                                              ("blockages", start.blockages, final.blockages)):
        special.compare(f"({title})", {layer: Counter({(text,): count for text, count in shapes.items()})
                                       for layer, shapes in start_shapes.items()},
                        {layer: Counter({(text,): count for text, count in shapes.items()})
                         for layer, shapes in final_shapes.items()}, None)
    rewired = [name for name in sorted(set(start.connections) & set(final.connections))
               if start.connections[name] != final.connections[name]]
    compared = time.time()

    # Failures, most serious first
    failures = []
    for kind in ("added", "removed", "moved", "resized", "status changed"):
        items = cells.get(kind, [])
        if items:
            shown = ", ".join(items[:3]) + (f" and {len(items) - 3} more" if len(items) > 3 else "")
            failures.append(f"{len(items)} {'cell' if len(items) == 1 else 'cells'} {kind}: {shown}")
    failures += floorplan
    held_lines = []
    for difference in (wiring, special):
        for layer in args.held:
            by_net = defaultdict(list)
            for net, change, count, text in difference.shapes.get(layer, []):
                by_net[net].append((change, count, text))
            for net, items in by_net.items():
                added = sum(count for change, count, _ in items if change == "added")
                removed = sum(count for change, count, _ in items if change == "removed")
                held_lines.append(f"held layer {layer} changed on net {net}: {added} added, {removed} removed")
    failures += held_lines
    if args.max_nets is not None and len(wiring.changed_nets) > args.max_nets:
        failures.append(f"{len(wiring.changed_nets)} nets changed their wiring, over the budget of {args.max_nets}")

    used = set(args.held)
    for layout in (start, final):
        for shapes in list(layout.nets.values()) + list(layout.specials.values()):
            used.update(shapes)
    layers = [layer for layer in types if layer in used]
    held = set(args.held)
    lines = ["# Generated by scripts/def_layer_compare.py; do not edit", f"start {args.start}", f"final {args.final}",
             f"technology LEF {args.tech_lef}", f"held layers {' '.join(args.held)}",
             f"parse {parsed - started:.1f} s, compare {compared - parsed:.1f} s", ""]
    lines.append("A via counts as one shape on its cut layer (a V1 via on V1), with its name, place and")
    lines.append("orientation. Its metal enclosures are not counted on the metal layers, so a via added on a")
    lines.append("held cut layer fails, while the M1 enclosure of a V1 via is seen in the GDS XOR of M1 instead.")
    lines.append("")

    lines.append("Cells")
    lines.append(f"instances: {len(start.components)} in start, {len(final.components)} in final")
    for kind in ("added", "removed", "moved", "resized", "status changed"):
        lines.append(f"{kind}: {len(cells.get(kind, []))}")
    for kind in ("added", "removed", "moved", "resized", "status changed"):
        for item in cells.get(kind, []):
            lines.append(f"  cell {kind} {item}")
    lines.append("")

    lines.append("Floorplan")
    lines.append(f"die area, rows ({len(start.header['ROW'])}), pins ({len(start.pins)}): "
                 + ("unchanged" if not floorplan else f"{len(floorplan)} changes"))
    lines += [f"  {item}" for item in floorplan]
    if changed_vias:
        lines.append(f"vias defined differently: {' '.join(sorted(set().union(*changed_vias.values())))}")
    if start.text_sections != final.text_sections:
        lines.append("other sections differ: " + " ".join(
            sorted(name for name in set(start.text_sections) | set(final.text_sections)
                   if start.text_sections.get(name) != final.text_sections.get(name))))
    lines.append("")

    lines.append("Wiring by layer")
    lines.append(f"{'layer':<6} {'held':<5} {'nets changed':>12} {'shapes added':>13} {'shapes removed':>15}"
                 f" {'special nets':>13} {'special added':>14} {'special removed':>16}")
    for layer in layers:
        lines.append(f"{layer:<6} {'yes' if layer in held else 'no':<5} {wiring.nets[layer]:>12} "
                     f"{wiring.added[layer]:>13} {wiring.removed[layer]:>15} {special.nets[layer]:>13} "
                     f"{special.added[layer]:>14} {special.removed[layer]:>16}")
    lines.append("")
    lines.append(f"nets compared: {len(set(start.nets) | set(final.nets))}, "
                 f"added {len(set(final.nets) - set(start.nets))}, removed {len(set(start.nets) - set(final.nets))}")
    lines.append(f"nets whose pins changed: {len(rewired)}")
    lines.append(f"nets whose wiring changed: {len(wiring.changed_nets)}")
    lines += [f"  {name}" for name in wiring.changed_nets]
    lines.append(f"special nets whose wiring changed: {len(special.changed_nets)}")
    lines += [f"  {name}" for name in special.changed_nets]
    lines.append("")

    lines.append("Held-layer changes")
    count = 0
    for difference in (wiring, special):
        for layer in args.held:
            for net, change, number, text in difference.shapes.get(layer, []):
                lines.append(f"  net {net} {change}{'' if number == 1 else f' {number} x'} {text}")
                count += 1
    if not count:
        lines.append("  none")
    lines.append("")

    lines.append("Changes on the other layers")
    for difference in (wiring, special):
        for layer in layers:
            if layer in held:
                continue
            for net, change, number, text in difference.shapes.get(layer, []):
                lines.append(f"  net {net} {change}{'' if number == 1 else f' {number} x'} {text}")
    lines.append("")
    lines.append("result: " + ("FAIL, " + failures[0] if failures else "pass"))

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    print(f"def_layer_compare: {len(wiring.changed_nets)} nets changed their wiring, "
          f"{len(special.changed_nets)} special nets; parse {parsed - started:.0f} s, "
          f"compare {compared - parsed:.0f} s; report {args.report}")
    if failures:
        for item in failures[:20]:
            print(f"def_layer_compare: {item}", file=sys.stderr)
        if len(failures) > 20:
            print(f"def_layer_compare: and {len(failures) - 20} more, see {args.report}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    # A crash must not read as a failed check, so it exits 2 like any input that does not read
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("def_layer_compare: stopped on an internal error", file=sys.stderr)
        sys.exit(2)
