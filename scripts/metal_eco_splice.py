#!/usr/bin/env python3
"""Text side of the metal-only ECO: netlist edits and stub removal on a routed
DEF (prepare), and the splice of the routed pieces into it (splice)."""

import argparse
import json
import re
import sys
from collections import defaultdict

PIECE_PREFIX = "metal_eco_piece_"
ROUTE_LAYERS = ("M2", "M3", "M4", "M5")


class EcoError(Exception):
    pass


# LEF: macro sizes, pin shapes, via layers
def read_lef(paths, dbu):
    macros = {}
    vias = {}
    layers = {}
    for path in paths:
        macro = pin = via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"size": (0, 0), "pins": {}, "power": set()}
                    macros[words[1]] = macro
                elif macro is not None and key == "SIZE":
                    macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif macro is not None and key == "PIN":
                    pin = macro["pins"].setdefault(words[1], [])
                    name = words[1]
                elif pin is not None and key == "USE" and words[1] in ("POWER", "GROUND"):
                    macro["power"].add(name)
                elif key == "VIA" and macro is None:
                    via = vias.setdefault(words[1], {"layers": [], "rects": []})
                elif key == "LAYER" and macro is None and via is None and len(words) == 2:
                    layer = words[1]
                    layers.setdefault(layer, {})
                elif key in ("WIDTH", "AREA") and macro is None and via is None and layer in layers and len(words) >= 2:
                    layers[layer].setdefault(key.lower(), float(words[1]))
                elif key == "LAYER":
                    layer = words[1]
                    if via is not None and layer not in via["layers"]:
                        via["layers"].append(layer)
                elif key == "RECT" and pin is not None:
                    box = [round(float(value) * dbu) for value in words[1:5]]
                    pin.append((layer, box))
                elif key == "RECT" and via is not None:
                    box = [round(float(value) * dbu) for value in words[1:5]]
                    via["rects"].append((layer, box))
                elif key == "END" and len(words) > 1:
                    if via is not None and words[1] in vias:
                        via = None
                    elif macro is not None and pin is not None and words[1] == name:
                        pin = None
                    elif macro is not None and words[1] in macros and macros[words[1]] is macro:
                        macro = None
    for values in layers.values():
        values["width"] = round(values.get("width", 0) * dbu)
        values["area"] = round(values.get("area", 0) * dbu * dbu)
    return macros, vias, layers


def transform(box, orient, origin, size):
    width, height = size
    x, y = origin
    points = []
    for px, py in ((box[0], box[1]), (box[2], box[3])):
        if orient == "N":
            points.append((x + px, y + py))
        elif orient == "S":
            points.append((x + width - px, y + height - py))
        elif orient == "FN":
            points.append((x + width - px, y + py))
        elif orient == "FS":
            points.append((x + px, y + height - py))
        elif orient == "W":
            points.append((x + height - py, y + px))
        elif orient == "E":
            points.append((x + py, y + width - px))
        elif orient == "FW":
            points.append((x + py, y + px))
        elif orient == "FE":
            points.append((x + height - py, y + width - px))
        else:
            raise EcoError(f"unknown orientation {orient}")
    (x1, y1), (x2, y2) = points
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


# DEF
def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.startswith("END " + name):
            end = index
            break
    if start is None or end is None:
        raise EcoError(f"no complete {name} section")
    return start, end


def unescape(name):
    return name.replace("\\", "")


ELEMENT = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (.*?)( ;)?$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
RECT = re.compile(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def parse_element(text, where):
    """One routing element: layer, points, vias and patch of a DEF wire."""
    match = ELEMENT.match(text.strip())
    if not match:
        raise EcoError(f"unparsed wiring in {where}: {text.strip()}")
    layer, body = match.group(1), match.group(2).strip()
    element = {"layer": layer, "points": [], "via": None, "rect": None, "text": text}
    if body.startswith("TAPER"):
        body = body.split(None, 1)[1]
    rect = RECT.search(body)
    if rect:
        element["rect"] = [int(value) for value in rect.groups()]
        body = body[:rect.start()].strip()
    last = None
    for token in re.findall(r"\([^)]*\)|\S+", body):
        point = POINT.fullmatch(token)
        if point:
            x = last[0] if point.group(1) == "*" else int(point.group(1))
            y = last[1] if point.group(2) == "*" else int(point.group(2))
            last = (x, y)
            element["points"].append(last)
        elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            continue
        elif element["via"] is None and last is not None:
            element["via"] = token
        else:
            raise EcoError(f"unparsed wiring in {where}: {text.strip()}")
    if not element["points"]:
        raise EcoError(f"unparsed wiring in {where}: {text.strip()}")
    return element


class Net:
    def __init__(self, lines):
        self.lines = lines
        head = []
        self.wiring = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
                self.wiring.append(line)
            elif self.wiring:
                raise EcoError(f"unparsed net text after its wiring: {stripped}")
            else:
                head.append(stripped)
        text = " ".join(head)
        if text.endswith(";"):
            text = text[:-1].rstrip()
        match = re.match(r"- (\S+)(.*)$", text)
        if not match:
            raise EcoError(f"unparsed net: {text[:80]}")
        self.name = match.group(1)
        rest = match.group(2)
        plus = rest.find(" +")
        pins_text, self.options = (rest[:plus], rest[plus:].strip()) if plus >= 0 else (rest, "")
        self.pins = [tuple(pin.split()) for pin in re.findall(r"\(\s*([^)]*?)\s*\)", pins_text)]
        if any(len(pin) != 2 for pin in self.pins):
            raise EcoError(f"unparsed pins of net {self.name}")
        self.elements = None
        self.changed = False

    def parse_wiring(self):
        if self.elements is None:
            self.elements = [parse_element(line, self.name) for line in self.wiring]
        return self.elements

    def text(self):
        if not self.changed:
            return self.lines
        pins = [f"( {inst} {pin} )" for inst, pin in self.pins]
        head = ["    - " + self.name]
        for pin in pins:
            if len(head[-1]) + len(pin) > 150:
                head.append("     ")
            head[-1] += " " + pin
        if self.options:
            head[-1] += " " + self.options
        if [line.strip() for line in self.lines[:len(head)]] == [line.strip() for line in head]:
            head = self.lines[:len(head)]
        out = list(head)
        last = len(self.elements) - 1
        for index, element in enumerate(self.elements):
            text = element["text"]
            first = index == 0
            end = text.rstrip().endswith(";")
            if text.lstrip().startswith("+ ROUTED") == first and end == (index == last):
                out.append(text)
                continue
            body = ELEMENT.match(text.strip())
            line = ("      + ROUTED " if first else "      NEW ") + f"{body.group(1)} {body.group(2).strip()}"
            out.append(line + (" ;" if index == last else ""))
        if last < 0:
            out[-1] += " ;"
        return out


def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    design = {"lines": lines}
    units = [line for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")]
    design["dbu"] = int(units[0].split()[3]) if units else 1000
    start, end = section(lines, "COMPONENTS")
    components = {}
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    design["components"] = components
    start, end = section(lines, "NETS")
    nets = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            nets.append(Net(current))
            current = []
    if current:
        raise EcoError("the NETS section ends inside a net")
    design["nets_span"] = (start, end)
    design["nets"] = nets
    design["net_index"] = {net.name: net for net in nets}
    if len(nets) != int(lines[start].split()[1]):
        raise EcoError(f"NETS counts {lines[start].split()[1]} nets, {len(nets)} found")
    start, end = section(lines, "SPECIALNETS")
    design["special_nets"] = {line.split()[1] for line in lines[start + 1:end] if line.startswith("    - ")}
    try:
        start, end = section(lines, "VIAS")
    except EcoError:
        start = end = None
    design["vias_span"] = (start, end)
    design["def_vias"] = {}
    if start is not None:
        text = " ".join(lines[start + 1:end])
        for statement in text.split(";"):
            match = re.match(r"\s*- (\S+)(.*)", statement)
            if not match:
                continue
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", match.group(2))
            rect_layers = re.findall(r"\+ RECT (\S+)", match.group(2))
            found = [layers.group(1), layers.group(2)] if layers else list(dict.fromkeys(rect_layers))
            design["def_vias"][match.group(1)] = {"layers": found, "text": "    - " + statement.strip() + " ;"}
    return design


def write_def(path, design, extra_vias=()):
    lines = design["lines"]
    vias_start, vias_end = design["vias_span"]
    nets_start, nets_end = design["nets_span"]
    with open(path, "w") as out:
        for index in range(0, nets_start):
            if extra_vias and index == vias_start:
                count = int(lines[index].split()[1]) + len(extra_vias)
                out.write(f"VIAS {count} ;\n")
                continue
            if extra_vias and index == vias_end:
                for text in extra_vias:
                    out.write(text + "\n")
            out.write(lines[index] + "\n")
        out.write(f"NETS {len(design['nets'])} ;\n")
        for net in design["nets"]:
            for line in net.text():
                out.write(line + "\n")
        for index in range(nets_end, len(lines)):
            out.write(lines[index] + "\n")


# Edit list
def read_edits(path, design, macros):
    by_key = defaultdict(list)
    for name in design["components"]:
        by_key[unescape(name)].append(name)
    net_key = defaultdict(list)
    for name in design["net_index"]:
        net_key[unescape(name)].append(name)
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path} line {number}"
            if words[0] == "connect" and len(words) == 4:
                inst, pin, net = words[1:]
            elif words[0] == "disconnect" and len(words) == 3:
                (inst, pin), net = words[1:], None
            elif words[0] == "rejoin" and len(words) == 3:
                (inst, pin), net = words[1:], None
            else:
                raise EcoError(f"unparsed edit at {where}: {line.strip()}")
            key = unescape(inst)
            if len(by_key.get(key, [])) != 1:
                raise EcoError(f"unknown instance {inst} at {where}")
            inst = by_key[key][0]
            master = design["components"][inst][0]
            if master not in macros:
                raise EcoError(f"no LEF macro {master} of instance {inst} at {where}")
            if pin not in macros[master]["pins"]:
                raise EcoError(f"unknown pin {pin} of {inst} ({master}) at {where}")
            if pin in macros[master]["power"]:
                raise EcoError(f"pin {pin} of {inst} is a supply pin at {where}")
            if net is not None:
                names = net_key.get(unescape(net), [])
                if len(names) > 1:
                    raise EcoError(f"net {net} at {where} matches {len(names)} nets")
                net = names[0] if names else re.sub(r"(?<!\\)([/\[\]])", r"\\\1", net)
            edits.append((words[0], inst, pin, net, where))
    if not edits:
        raise EcoError(f"{path} holds no edit")
    return edits


# Stub removal
def via_layers(design, lef_vias, name):
    if name in design["def_vias"]:
        return design["def_vias"][name]["layers"]
    if name in lef_vias:
        metals = [layer for layer in lef_vias[name]["layers"] if layer.startswith("M")]
        return metals
    raise EcoError(f"unknown via {name}")


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def touches(element, point, layer, layers):
    if element["rect"] is not None:
        return False
    if element["via"] is not None:
        return element["points"][0] == point and layer in layers
    if element["layer"] != layer:
        return False
    points = element["points"]
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2):
            return True
    return len(points) == 1 and points[0] == point


def segment_box(element):
    points = element["points"]
    return [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]


def simple_segment(element, point, layer):
    points = element["points"]
    return (element["layer"] == layer and element["via"] is None and element["rect"] is None
            and len(points) == 2 and point in points)


def length(element):
    points = element["points"]
    return sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(box[0] <= x1 and x2 <= box[2] and box[1] <= y1 and y2 <= box[3] for box in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def trimmed_stub(element, point, via_boxes, layer_name, layer):
    """The shortest part of a removed segment, from the point where the
    pruning stopped, that gives the vias left there the layer's minimum area."""
    half = layer["width"] // 2
    (x1, y1), (x2, y2) = element["points"]
    far = (x2, y2) if (x1, y1) == point else (x1, y1)
    full = abs(far[0] - point[0]) + abs(far[1] - point[1])
    dx = (far[0] > point[0]) - (far[0] < point[0])
    dy = (far[1] > point[1]) - (far[1] < point[1])
    for kept in range(1, full + 1):
        end = (point[0] + dx * kept, point[1] + dy * kept)
        wire = [min(point[0], end[0]) - half, min(point[1], end[1]) - half,
                max(point[0], end[0]) + half, max(point[1], end[1]) + half]
        if union_area(via_boxes + [wire]) >= layer["area"]:
            break
    first, second = (point, end) if (x1, y1) == point else (end, point)
    end_text = f"( {second[0]} * )" if first[1] == second[1] else f"( * {second[1]} )"
    text = f"      NEW {layer_name} ( {first[0]} {first[1]} ) {end_text}"
    return parse_element(text, "trimmed stub"), kept


def via_boxes(element, layer_name, design, lef_vias):
    name = element["via"]
    x, y = element["points"][0]
    if name in lef_vias:
        return [[x + r[0], y + r[1], x + r[2], y + r[3]] for layer, r in lef_vias[name]["rects"] if layer == layer_name]
    text = design["def_vias"][name]["text"]
    rects = re.findall(r"\+ RECT " + layer_name + r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return [[x + int(a), y + int(b), x + int(c), y + int(d)] for a, b, c, d in rects]


def remove_stub(net, shapes, design, lef_vias, lef_layers, where, live=(), upward=True):
    """Removes the vias that land on a pin leaving the net (V1 on an M1 pin,
    V2 on an M2 pin) and the wire of the layer above that only led to them.
    Returns the removed elements, the wire kept for area and the vias held."""
    elements = net.parse_wiring()
    layers = []
    for element in elements:
        layers.append(via_layers(design, lef_vias, element["via"]) if element["via"] else None)
    removed = set()
    frontier = []
    held = 0
    pin_wires = {}

    # M2 wire ending on an M2 pin (the scan flops' D) goes with the pin, and
    # the pruning goes on from its other end. A wire that runs across the pin
    # to elsewhere can't be cut there.
    for index, element in enumerate(elements):
        if element["via"] is not None or element["rect"] is not None or element["layer"] != "M2" \
                or "M2" not in shapes:
            continue
        points = element["points"]
        box = [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]
        if not any(overlap(box, pin) for pin in shapes["M2"]):
            continue
        ends = [point for point in (points[0], points[-1]) if not any(inside(point, pin) for pin in shapes["M2"])]
        if len(points) != 2 or len(ends) > 1:
            raise EcoError(f"M2 wire of {net.name} runs across the M2 pin {where}, so no stub frees it")
        removed.add(index)
        frontier.extend((point, "M2", upward) for point in ends)
        pin_wires.update({(point, "M2"): index for point in ends})
    for index, element in enumerate(elements):
        if not element["via"] or element["rect"] is not None or layers[index][0] not in shapes:
            continue
        bottom, top = layers[index][0], layers[index][-1]
        point = element["points"][0]
        if not any(inside(point, box) for box in shapes[bottom]):
            continue
        # A V1 whose M1 reaches past the pin stays, or M1 would change
        if bottom == "M1" and (element["via"] not in lef_vias or
                               not m1_in_pin(element["via"], point, shapes["M1"], lef_vias)):
            held += 1
            continue
        removed.add(index)
        frontier.append((point, top, False))
    pruned = {(point, layer) for point, layer, _ in frontier}
    arrived = dict(pin_wires)
    stops = []
    while frontier:
        point, layer, through_vias = frontier.pop()
        attached = [index for index, element in enumerate(elements)
                    if index not in removed and touches(element, point, layer, layers[index] or ())]
        # M2 pins that stay on the net end the pruning, since their wire
        # lands on them without a via
        if layer == "M2" and any(inside(point, box) for box in live):
            continue
        if len(attached) == 1 and simple_segment(elements[attached[0]], point, layer) \
                and not (layer == "M2" and any(overlap(segment_box(elements[attached[0]]), box) for box in live)):
            index = attached[0]
            removed.add(index)
            points = elements[index]["points"]
            other = points[1] if points[0] == point else points[0]
            pruned.add((other, layer))
            arrived[(other, layer)] = index
            frontier.append((other, layer, through_vias))
        elif (through_vias and len(attached) == 1 and elements[attached[0]]["via"] and layers[attached[0]][0] == layer
              and layers[attached[0]][-1] in ("M3", "M4", "M5")):
            # From an M2 pin the stub goes on through the via up, which
            # leads only to wire, never to a pin
            index = attached[0]
            removed.add(index)
            top = layers[index][-1]
            pruned.add((point, top))
            frontier.append((point, top, True))
        elif attached and (point, layer) in arrived:
            stops.append((point, layer, attached))

    # The stub above an M2 pin goes only where it ends in the air. Cut off
    # short of the net's own wire, it would leave a new line end beside
    # other nets, so then only the M2 wire goes.
    if upward and any(layer != "M2" for _, layer, _ in stops):
        return remove_stub(net, shapes, design, lef_vias, lef_layers, where, live, upward=False)

    # Minimum area where only vias are left
    # A stop on another pin's via would leave its enclosure alone, below the
    # layer's minimum area, so the end of the last segment stays.
    replaced = {}
    kept_length = defaultdict(int)
    for point, layer, attached in stops:
        if any(elements[index]["via"] is None for index in attached):
            continue
        boxes = [box for index in attached for box in via_boxes(elements[index], layer, design, lef_vias)]
        if union_area(boxes) >= lef_layers[layer]["area"]:
            continue
        index = arrived[(point, layer)]
        replaced[index], length_kept = trimmed_stub(elements[index], point, boxes, layer, lef_layers[layer])
        kept_length[layer] += length_kept
    for index, element in enumerate(elements):
        if element["rect"] is not None and (element["points"][0], element["layer"]) in pruned:
            point, layer = element["points"][0], element["layer"]
            if not any(i not in removed and touches(e, point, layer, layers[i] or ()) for i, e in enumerate(elements)):
                removed.add(index)
    kept = []
    for index, element in enumerate(elements):
        if index in replaced:
            kept.append(replaced[index])
        elif index not in removed:
            kept.append(element)
    gone = [element for index, element in enumerate(elements) if index in removed]
    net.elements = kept
    return gone, dict(kept_length), held


def prune_dead_wire(net, design, macros, lef_vias):
    """Removes, leaf by leaf, the wire of M2 to M5 and the vias of V1 to V4
    that end in the air once the net's stubs are gone: an end that no other
    element touches and that lies on none of the net's pins. A segment that
    another element touches between its ends stays whole."""
    elements = net.parse_wiring()
    layers = [via_layers(design, lef_vias, element["via"]) if element["via"] else None for element in elements]
    pins = defaultdict(list)
    for inst, pin in net.pins:
        if inst != "PIN" and inst in design["components"]:
            for layer, boxes in pin_shapes(design, macros, inst, pin).items():
                pins[layer].extend(boxes)
    allowed = set(ROUTE_LAYERS)

    # Vias up to a held layer stay, and so does the wire they land on, or
    # their enclosure alone would break the minimum area
    anchors = {(element["points"][0], layers[index][0]) for index, element in enumerate(elements)
               if element["via"] and layers[index][-1] not in allowed and layers[index][0] in allowed}

    def on_pin(point, layer):
        return (point, layer) in anchors or any(inside(point, box) for box in pins.get(layer, []))

    def others(point, layer, skip, alive):
        return [index for index in alive if index != skip
                and touches(elements[index], point, layer, layers[index] or ())]

    alive = set(range(len(elements)))
    removed = []
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            element = elements[index]
            if element["rect"] is not None:
                point, layer = element["points"][0], element["layer"]
                if layer in allowed and not others(point, layer, index, alive) and not on_pin(point, layer):
                    alive.discard(index)
                    removed.append(element)
                    changed = True
                continue
            if element["via"]:
                bottom, top = layers[index][0], layers[index][-1]
                if top not in allowed:
                    continue
                point = element["points"][0]
                for side in (bottom, top):
                    if side in ("M1",) + ROUTE_LAYERS and not on_pin(point, side) and \
                            not [other for other in others(point, side, index, alive)
                                 if elements[other]["rect"] is None]:
                        alive.discard(index)
                        removed.append(element)
                        changed = True
                        break
                continue
            layer = element["layer"]
            points = element["points"]
            if layer not in allowed or len(points) != 2:
                continue
            ends = [points[0], points[1]]
            if any((end, layer) in anchors for end in ends):
                continue
            inner = [other for other in alive if other != index and elements[other]["rect"] is None
                     and any(touches(elements[index], point, layer, ()) and point not in ends
                             for point in elements[other]["points"])
                     and (elements[other]["via"] is None and elements[other]["layer"] == layer
                          or elements[other]["via"] and layer in (layers[other] or ()))]
            if inner:
                continue
            for end in ends:
                if not on_pin(end, layer) and not [other for other in others(end, layer, index, alive)
                                                   if elements[other]["rect"] is None]:
                    alive.discard(index)
                    removed.append(element)
                    changed = True
                    break
    for index in sorted(alive):
        element = elements[index]
        if element["rect"] is not None and index in alive:
            point, layer = element["points"][0], element["layer"]
            if not others(point, layer, index, alive) and not on_pin(point, layer) and layer in allowed:
                alive.discard(index)
                removed.append(element)
    net.elements = [element for index, element in enumerate(elements) if index in alive]
    return removed


def pin_boxes(design, macros, inst, pin, layer="M1"):
    return pin_shapes(design, macros, inst, pin).get(layer, [])


def pin_shapes(design, macros, inst, pin):
    master, origin, orient = design["components"][inst]
    macro = macros[master]
    shapes = defaultdict(list)
    for layer, box in macro["pins"][pin]:
        if layer in ("M1", "M2"):
            shapes[layer].append(transform(box, orient, origin, macro["size"]))
    return dict(shapes)


def summarize(elements, design, lef_vias):
    wire = defaultdict(int)
    vias = defaultdict(int)
    for element in elements:
        if element["via"]:
            layers = via_layers(design, lef_vias, element["via"])
            cut = "V" + layers[0][1:]
            vias[cut] += 1
        elif element["rect"] is None:
            wire[element["layer"]] += length(element)
        else:
            wire[element["layer"] + " patch"] += 1
    return dict(wire), dict(vias)


def prepare(args):
    design = read_def(args.in_def)
    macros, lef_vias, lef_layers = read_lef(args.lef, design["dbu"])
    edits = read_edits(args.edits, design, macros)

    pin_net = {}
    for net in design["nets"]:
        for inst, pin in net.pins:
            if inst != "PIN":
                pin_net[(inst, pin)] = net.name
    original = {}
    rejoined = []
    for action, inst, pin, net, where in edits:
        key = (inst, pin)
        original.setdefault(key, pin_net.get(key))
        if action == "rejoin":
            # The pin's stub goes and a new piece joins it to its own net again
            if pin_net.get(key) is None:
                raise EcoError(f"{inst} {pin} is on no net to rejoin at {where}")
            rejoined.append(key)
            continue
        if net is not None and unescape(net) in {unescape(name) for name in design["special_nets"]}:
            raise EcoError(f"{net} is a special net at {where}")
        pin_net[key] = net

    leaving = defaultdict(list)
    joining = defaultdict(list)
    for key, before in original.items():
        after = pin_net[key]
        if before == after:
            continue
        if before is not None:
            leaving[before].append(key)
        if after is not None:
            joining[after].append(key)
    for key in rejoined:
        if original[key] != pin_net[key]:
            raise EcoError(f"{key[0]} {key[1]} both moves and rejoins")
        leaving[pin_net[key]].append(key)
        joining[pin_net[key]].append(key)
    changed = sorted(set(leaving) | set(joining))
    if len(changed) > args.max_nets:
        raise EcoError(f"the edits change {len(changed)} nets, more than {args.max_nets}")

    new_nets = [name for name in joining if name not in design["net_index"]]
    for name in sorted(new_nets):
        net = Net([f"    - {name} + USE SIGNAL ;"])
        net.elements = []
        design["nets"].append(net)
        design["net_index"][name] = net

    state = {"nets": {}, "pieces": [], "whole": []}
    for name in changed:
        net = design["net_index"][name]
        net.parse_wiring()
        net.changed = True
        record = {"removed": [], "added": [], "new": name in new_nets}
        for inst, pin in leaving.get(name, []):
            net.pins.remove((inst, pin))
            live = [box for other, other_pin in net.pins if other != "PIN"
                    for box in pin_shapes(design, macros, other, other_pin).get("M2", [])]
            gone, kept, held = remove_stub(net, pin_shapes(design, macros, inst, pin), design, lef_vias, lef_layers,
                                           f"{inst} {pin}", live)
            wire, vias = summarize(gone, design, lef_vias)
            note = "" if vias else "no via on the pin, wire left"
            if held:
                note = f"{held} V1 left, its M1 reaches past the pin"
            for layer, kept_length in kept.items():
                wire[layer] = wire.get(layer, 0) - kept_length
                note = f"{kept_length / 1000:.3f} um of {layer} kept for minimum area"
            record["removed"].append({"pin": f"{inst} {pin}", "wire": wire, "vias": vias, "note": note})
        # A net left with one pin keeps its wire for the new pins to join
        if leaving.get(name) and len([pin for pin in net.pins if pin[0] != "PIN"]) > 1:
            dead = prune_dead_wire(net, design, macros, lef_vias)
            if dead:
                wire, vias = summarize(dead, design, lef_vias)
                record["removed"].append({"pin": "dead wire", "wire": wire, "vias": vias,
                                          "note": "wire left with no pin at one end once the stubs went"})
        for inst, pin in joining.get(name, []):
            net.pins.append((inst, pin))
        state["nets"][name] = record

    for name in changed:
        net = design["net_index"][name]
        record = state["nets"][name]
        if not joining.get(name):
            continue
        routed = [element for element in net.elements if element["layer"] in ROUTE_LAYERS and element["via"] is None
                  and element["rect"] is None and length(element) > 0]
        if net.elements and not routed:
            raise EcoError(f"net {name} has wire but none on {'-'.join((ROUTE_LAYERS[0], ROUTE_LAYERS[-1]))} to join")
        if not net.elements:
            state["whole"].append(name)
            record["whole"] = True
            continue
        # The new pins of one net share a piece, which ends on one stretch
        piece = f"{PIECE_PREFIX}{len({piece['piece'] for piece in state['pieces']})}"
        for inst, pin in joining[name]:
            state["pieces"].append({"piece": piece, "net": name, "inst": inst, "pin": pin})
            record["added"].append({"pin": f"{inst} {pin}", "piece": piece})

    write_def(args.out_def, design)
    with open(args.tasks, "w") as out:
        out.write("# Generated by scripts/metal_eco_splice.py prepare from " + args.edits + "\n")
        for piece in state["pieces"]:
            out.write("piece {%s} {%s} {%s} {%s}\n" % (piece["piece"], piece["net"], piece["inst"], piece["pin"]))
        for name in state["whole"]:
            out.write("whole {%s}\n" % name)
    state["edits"] = len(edits)
    with open(args.state, "w") as out:
        json.dump(state, out, indent=1)
    print(f"metal_eco prepare: {len(edits)} edits, {len(changed)} nets changed, "
          f"{len(state['pieces'])} pieces, {len(state['whole'])} nets routed whole")


# Splice
def splice(args):
    try:
        int(args.violations)
        float(args.route_seconds)
    except ValueError:
        raise EcoError(f"unparsed router result: violations '{args.violations}', seconds '{args.route_seconds}'")
    with open(args.state) as handle:
        state = json.load(handle)
    design = read_def(args.base_def)
    macros, lef_vias, lef_layers = read_lef(args.lef, design["dbu"])
    scratch = read_def(args.scratch_def)

    extra_vias = []
    for record_name, record in state["nets"].items():
        net = design["net_index"][record_name]
        net.parse_wiring()
        net.changed = True
    pieces = {piece["piece"]: piece for piece in state["pieces"]}
    sources = {piece["piece"]: piece["net"] for piece in state["pieces"]}
    sources.update({name: name for name in state["whole"]})
    base_wire = {name: [element for element in design["net_index"][name].elements
                        if element["via"] is None and element["rect"] is None]
                 for name in state["nets"]}
    for source, target in sorted(sources.items()):
        routed = scratch["net_index"].get(source)
        if routed is None or not routed.wiring:
            raise EcoError(f"the scratch session left {source} without wire")
        elements = routed.parse_wiring()
        net = design["net_index"][target]
        taper = " TAPER" if "NONDEFAULTRULE" in net.options else ""
        dropped = []
        for element in elements:
            inside = covered(element, base_wire[target])
            if inside:
                # A piece's wire that runs along the net's own wire on the same
                # track adds no metal; its vias then land on that wire, as the
                # other pieces' do, and the net keeps one path there
                dropped.append(element)
                continue
            if element["layer"] not in ("M1",) + ROUTE_LAYERS:
                raise EcoError(f"{source} has wire on {element['layer']}")
            if element["via"]:
                layers = via_layers(scratch, lef_vias, element["via"])
                if not set(layers) <= set(("M1",) + ROUTE_LAYERS):
                    raise EcoError(f"{source} has via {element['via']} outside M1-M5")
                if element["via"] not in lef_vias and element["via"] not in design["def_vias"]:
                    if element["via"] not in [text.split()[1] for text in extra_vias]:
                        extra_vias.append(scratch["def_vias"][element["via"]]["text"])
                if layers[0] == "M1":
                    check_v1(element, design, macros, lef_vias, net, source)
            elif element["layer"] == "M1":
                raise EcoError(f"{source} has M1 wire at {element['points']}")
            body = ELEMENT.match(element["text"].strip())
            element = dict(element)
            element["text"] = f"      NEW {body.group(1)}{taper if not element['via'] else ''} {body.group(2).strip()}"
            net.elements.append(element)
        wire, vias = summarize([element for element in elements if element not in dropped], design, lef_vias)
        if dropped:
            inside, _ = summarize(dropped, design, lef_vias)
            state["nets"][target].setdefault("inside", {})[source] = inside
        if source in pieces:
            for added in state["nets"][target]["added"]:
                if added["piece"] == source:
                    added["wire"], added["vias"] = wire, vias
        else:
            state["nets"][target]["wire"], state["nets"][target]["vias"] = wire, vias

    write_def(args.out_def, design, extra_vias)
    write_report(args, state)


def covered(element, wires):
    """True for a straight wire of a piece, without via or patch, that lies
    wholly on the same track as wire of the same layer that the net has."""
    points = element["points"]
    if element["via"] is not None or element["rect"] is not None or len(points) != 2:
        return False
    (x1, y1), (x2, y2) = points
    if x1 != x2 and y1 != y2:
        return False
    axis = 0 if y1 == y2 else 1
    track = points[0][1 - axis]
    low, high = sorted((points[0][axis], points[1][axis]))
    spans = []
    for wire in wires:
        if wire["layer"] != element["layer"]:
            continue
        for first, second in zip(wire["points"], wire["points"][1:]):
            if first[1 - axis] == track and second[1 - axis] == track:
                spans.append(tuple(sorted((first[axis], second[axis]))))
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high and low < high


def m1_in_pin(name, point, boxes, lef_vias):
    m1 = [box for layer, box in lef_vias[name]["rects"] if layer == "M1"]
    return any(all(box[0] <= point[0] + r[0] and point[0] + r[2] <= box[2] and
                   box[1] <= point[1] + r[1] and point[1] + r[3] <= box[3] for r in m1) for box in boxes)


def check_v1(element, design, macros, lef_vias, net, source):
    name = element["via"]
    if name not in lef_vias:
        raise EcoError(f"{source} uses V1 via {name} without a LEF view to check")
    point = element["points"][0]
    for inst, pin in net.pins:
        if inst != "PIN" and inst in design["components"] and \
                m1_in_pin(name, point, pin_boxes(design, macros, inst, pin), lef_vias):
            return
    raise EcoError(f"{source}: the M1 of via {name} at {point} leaves every pin of {net.name}")


def write_report(args, state):
    with open(args.report, "w") as out:
        out.write("# Metal-only ECO report, generated by scripts/metal_eco_splice.py splice\n")
        out.write(f"edits {state['edits']}\n")
        out.write(f"router_violations {args.violations}\n")
        out.write(f"router_seconds {args.route_seconds}\n")
        changed = sorted(state["nets"])
        out.write(f"changed_nets {len(changed)}\n")
        out.write("wiring_changed " + " ".join(changed) + "\n")
        for name in changed:
            record = state["nets"][name]
            kind = "new" if record["new"] else "changed"
            out.write(f"net {name} {kind}\n")
            for removed in record["removed"]:
                out.write(f"  removed {removed['pin']} wire {format_layers(removed['wire'])} "
                          f"vias {format_layers(removed['vias'])}{'  ' + removed['note'] if removed['note'] else ''}\n")
            for added in record["added"]:
                out.write(f"  added {added['pin']} wire {format_layers(added['wire'])} "
                          f"vias {format_layers(added['vias'])}\n")
            for piece, inside in sorted(record.get("inside", {}).items()):
                out.write(f"  dropped from {piece} wire {format_layers(inside)}  on the net's own wire\n")
            if record.get("whole"):
                out.write(f"  routed whole wire {format_layers(record['wire'])} vias {format_layers(record['vias'])}\n")
    print(f"metal_eco splice: {len(state['nets'])} nets changed, report in {args.report}")


def format_layers(values):
    if not values:
        return "-"
    return ",".join(f"{layer}:{value / 1000:.3f}um" if isinstance(value, int) and not layer.startswith("V")
                    and "patch" not in layer else f"{layer}:{value}" for layer, value in sorted(values.items()))


# Check of the merged layout against the routed block
def element_box(element):
    points = element["points"]
    box = [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]
    if element["rect"] is not None:
        x, y = points[0]
        rect = element["rect"]
        box = [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]
    return box


def merge_boxes(boxes):
    boxes = [list(box) for box in boxes]
    merged = True
    while merged:
        merged = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                if overlap(boxes[first], boxes[second]):
                    a, b = boxes[first], boxes.pop(second)
                    boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    merged = True
                    break
            if merged:
                break
    return sorted(boxes)


def check_boxes(args):
    old = read_def(args.old_def)
    new = read_def(args.new_def)
    margin = round(args.margin * new["dbu"])
    boxes = []
    nets = []
    for name, net in new["net_index"].items():
        before = old["net_index"].get(name)
        if before is not None and before.lines == net.lines:
            continue
        nets.append(name)
        old_text = {element["text"].strip().removeprefix("+ ROUTED ").removeprefix("NEW ").rstrip(" ;")
                    for element in (before.parse_wiring() if before else [])}
        new_text = set()
        for element in net.parse_wiring():
            text = element["text"].strip().removeprefix("+ ROUTED ").removeprefix("NEW ").rstrip(" ;")
            new_text.add(text)
            if text not in old_text:
                boxes.append(element_box(element))
        for element in (before.parse_wiring() if before else []):
            text = element["text"].strip().removeprefix("+ ROUTED ").removeprefix("NEW ").rstrip(" ;")
            if text not in new_text:
                boxes.append(element_box(element))
    for name in old["net_index"]:
        if name not in new["net_index"]:
            raise EcoError(f"net {name} of {args.old_def} is missing from {args.new_def}")
    if not nets:
        raise EcoError(f"{args.new_def} changes no net of {args.old_def}")
    boxes = merge_boxes([[box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin] for box in boxes])
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/metal_eco_splice.py boxes: areas of the changed wiring of "
                  f"{len(nets)} nets, {args.margin} um around it\n")
        for box in boxes:
            out.write(" ".join(str(value) for value in box) + "\n")
    print(f"metal_eco boxes: {len(nets)} nets changed, {len(boxes)} boxes to check")


VIOLATION = re.compile(r"violation type: (.*)$")
SOURCES = re.compile(r"\s*srcs: (.*)$")
BBOX = re.compile(r"\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)\s*$")


def read_violations(path):
    """Violations of a checker report, one (type, layer, box, sources) each.
    The report must end with the line that the check session writes last."""
    with open(path) as handle:
        return read_violations_text(handle.read(), path)


def read_violations_text(text, path):
    lines = text.split("\n")
    if "# end of check" not in lines:
        raise EcoError(f"{path} is incomplete: no end line")
    violations = []
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = VIOLATION.match(line.strip())
        if match:
            current = {"type": match.group(1).strip()}
            continue
        match = SOURCES.match(line)
        if match and current is not None and "sources" not in current:
            current["sources"] = " ".join(sorted(match.group(1).split()))
            continue
        match = BBOX.match(line)
        if match and current is not None:
            current["layer"] = match.group(5)
            current["box"] = tuple(round(float(value) * 1000) for value in match.group(1, 2, 3, 4))
            current.setdefault("sources", "")
            violations.append(current)
            current = None
            continue
        raise EcoError(f"unparsed line {number} of {path}: {line.strip()}")
    if current is not None:
        raise EcoError(f"{path} ends inside a violation")
    return violations


def scratch_reasons(path, state):
    """Violations of the scratch router, each with the reason why the merged
    layout is judged in its place."""
    if not path:
        return []
    with open(path) as handle:
        text = handle.read()
    violations = read_violations_text(text + "\n# end of check\n", path)
    targets = {piece["piece"]: piece["net"] for piece in state["pieces"]}
    reasons = []
    for violation in violations:
        nets = [source.removeprefix("net:") for source in violation["sources"].split()]
        own = [name for name in nets if name in targets and targets[name] in nets]
        if own:
            reason = f"{own[0]} meets its own net {targets[own[0]]}, which the splice joins"
        elif any(name in targets for name in nets):
            reason = "a temporary piece of the scratch session, judged again in the merged layout"
        else:
            reason = "on held wiring of the scratch session, judged again in the merged layout"
        reasons.append((violation, reason))
    return reasons


def judge(args):
    old = read_violations(args.old_report)
    new = read_violations(args.new_report)
    known = defaultdict(int)
    for violation in old:
        known[(violation["type"], violation["layer"], violation["box"])] += 1
    added = []
    for violation in new:
        key = (violation["type"], violation["layer"], violation["box"])
        if known[key]:
            known[key] -= 1
        else:
            added.append(violation)
    counts = defaultdict(lambda: [0, 0, 0])
    for column, group in enumerate((old, new, added)):
        for violation in group:
            counts[(violation["type"], violation["layer"])][column] += 1
    state = {"pieces": []}
    if args.state:
        with open(args.state) as handle:
            state = json.load(handle)
    scratch = scratch_reasons(args.scratch_report, state)

    def where(violation):
        box = " ".join(f"{value / 1000:.3f}" for value in violation["box"])
        return f"{violation['type']} on {violation['layer']} at ({box}): {violation['sources']}"

    with open(args.report, "a") as out:
        out.write("\n# Router checker on the merged layout, in the boxes around the changed wiring\n")
        out.write(f"check_violations_1_1 {len(old)}\ncheck_violations_1_2 {len(new)}\n")
        out.write(f"check_violations_added {len(added)}\n")
        out.write(f"  {'type':<28} {'layer':<6} {'1.1':>5} {'1.2':>5} {'added':>5}\n")
        for (kind, layer), (before, after, extra) in sorted(counts.items()):
            out.write(f"  {kind:<28} {layer:<6} {before:>5} {after:>5} {extra:>5}\n")
        for violation in added:
            out.write(f"  added {where(violation)}\n")
        remaining = [violation for violation in new if violation not in added]
        for violation in remaining:
            out.write(f"  also in 1.1 {where(violation)}\n")
        if args.scratch_report:
            out.write(f"scratch_violations {len(scratch)}\n")
            for violation, reason in scratch:
                out.write(f"  scratch {where(violation)}\n    {reason}\n")
    if added:
        raise EcoError(f"{len(added)} violations in the merged layout that the routed block has not, see {args.report}")
    print(f"metal_eco judge: no added violation ({len(new)} in the boxes, {len(old)} before)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--def", dest="in_def", required=True)
    first.add_argument("--edits", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--out-def", required=True)
    first.add_argument("--tasks", required=True)
    first.add_argument("--state", required=True)
    first.add_argument("--max-nets", type=int, default=100)
    second = commands.add_parser("splice")
    second.add_argument("--base-def", required=True)
    second.add_argument("--scratch-def", required=True)
    second.add_argument("--state", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--out-def", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--violations", required=True)
    second.add_argument("--route-seconds", required=True)
    third = commands.add_parser("boxes")
    third.add_argument("--old-def", required=True)
    third.add_argument("--new-def", required=True)
    third.add_argument("--out", required=True)
    third.add_argument("--margin", type=float, default=1.0)
    fourth = commands.add_parser("judge")
    fourth.add_argument("--old-report", required=True)
    fourth.add_argument("--new-report", required=True)
    fourth.add_argument("--report", required=True)
    fourth.add_argument("--scratch-report")
    fourth.add_argument("--state")
    args = parser.parse_args()
    steps = {"prepare": prepare, "splice": splice, "boxes": check_boxes, "judge": judge}
    try:
        steps[args.command](args)
    except (EcoError, OSError) as error:
        print(f"metal_eco: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
