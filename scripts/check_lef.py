#!/usr/bin/env python3
"""Check a block's LEF abstract against its routed DEF and the pin plan.

Exit 0 when every check passes, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Pin plan (Specification, Floorplan): the receiver on the west edge and the
# ISP links on the east edge, on M4; everything else on the south edge, on M5.
PIN_PLAN = [("rx_*", "west", "M4"), ("isp_*", "east", "M4"), ("*", "south", "M5")]
MESH_LAYERS = ["M8", "M9"]


class Unreadable(Exception):
    pass


def plan_for(name):
    for pattern, edge, layer in PIN_PLAN:
        if fnmatch.fnmatchcase(name, pattern):
            return pattern, edge, layer
    raise AssertionError(name)


# DEF: the design's name, its die and its ports

def read_def(path):
    design = None
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    try:
        lines = path.open()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not in_pins:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:2] == ["UNITS", "DISTANCE"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(points) != 4:
                        raise Unreadable(f"{path}:{number}: the die is no rectangle")
                    die = points
                elif words[:1] == ["PINS"]:
                    in_pins = True
                    count = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise Unreadable(f"{path}:{number}: the last pin statement has no ';'")
                if len(pins) != count:
                    raise Unreadable(f"{path}:{number}: {len(pins)} pins read, where PINS gives {count}")
                break
            statement += words
            if statement and statement[-1] == ";":
                name, port = parse_def_pin(statement, path, number)
                pins[name] = port
                statement = []
        else:
            raise Unreadable(f"{path}: no PINS section ending in END PINS")
    if design is None or units is None or die is None:
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA before the pins")
    return design, units, die, pins


def parse_def_pin(words, path, number):
    if words[0] != "-":
        raise Unreadable(f"{path}:{number}: unparsed pin statement '{' '.join(words[:6])}'")
    port = {"direction": None, "use": "SIGNAL", "layers": set()}
    name = words[1]
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            raise Unreadable(f"{path}:{number}: unparsed word '{words[index]}' in pin {name}")
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                port[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            index += 2
        elif keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
            if keyword == "LAYER":
                port["layers"].add(words[index + 2])
            # coordinates and orientation up to the next keyword
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
        else:
            raise Unreadable(f"{path}:{number}: pin {name} has '+ {keyword}', which this check does not read")
    return name, port


# LEF: the macro's size, pins and obstructions

def read_lef(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line.rstrip(";").split()))

    macro = None
    size = None
    pins = {}
    obstructions = {}
    stack = []
    pin = None
    layer = None
    for number, words in statements:
        keyword = words[0]
        where = f"{path}:{number}"
        context = stack[-1] if stack else None
        if keyword == "END":
            if words[1:] == ["LIBRARY"] and not stack:
                break
            if not stack:
                raise Unreadable(f"{where}: END outside any block")
            stack.pop()
            if context == "PIN":
                pin = None
            layer = None
            continue
        if context is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                stack.append("UNITS")
                continue
            if keyword == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{where}: a second MACRO, {words[1]}")
                macro = words[1]
                stack.append("MACRO")
                continue
        elif context == "UNITS":
            if keyword == "DATABASE":
                continue
        elif context == "MACRO":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                continue
            if keyword == "ORIGIN":
                if [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    raise Unreadable(f"{where}: ORIGIN {words[1]} {words[2]}, where this check takes 0 0")
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                stack.append("PIN")
                continue
            if keyword == "OBS":
                stack.append("OBS")
                continue
        elif context == "PIN":
            if keyword in ("DIRECTION", "USE"):
                pins[pin][keyword.lower()] = words[1]
                continue
            if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT":
                stack.append("PORT")
                continue
        elif context in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and layer is not None:
                numbers = [float(word) for word in words[1:] if word != "MASK"]
                if words[1:2] == ["MASK"]:
                    numbers = numbers[1:]
                if len(numbers) != 4:
                    raise Unreadable(f"{where}: a RECT with {len(numbers)} numbers")
                box = tuple(numbers)
                if context == "PORT":
                    pins[pin]["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
                continue
        raise Unreadable(f"{where}: unparsed line '{' '.join(words)}' in {context or 'the library'}")
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


def covers(boxes, width, height):
    """Whether the union of the boxes covers the whole of [0, width] x [0, height]."""
    xs = sorted({0.0, width, *[value for box in boxes for value in (box[0], box[2]) if 0 < value < width]})
    ys = sorted({0.0, height, *[value for box in boxes for value in (box[1], box[3]) if 0 < value < height]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def edges_of(box, width, height):
    found = []
    if abs(box[0]) < 1e-6:
        found.append("west")
    if abs(box[2] - width) < 1e-6:
        found.append("east")
    if abs(box[1]) < 1e-6:
        found.append("south")
    if abs(box[3] - height) < 1e-6:
        found.append("north")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", type=Path, required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the routed block")
    args = parser.parse_args()

    try:
        design, units, die, ports = read_def(args.def_path)
        macro, size, pins, obstructions = read_lef(args.lef)
    except Unreadable as error:
        print(f"check_lef: {error}")
        return 2

    failures = []

    # Name and size
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if macro != design:
        failures.append(f"the abstract is of {macro}, the DEF of {design}")
    if abs(size[0] - width) > 0.5 / units or abs(size[1] - height) > 0.5 / units:
        failures.append(f"size {size[0]:g} x {size[1]:g} um, where the die is {width:g} x {height:g} um")

    # Pins against ports
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"port {name} has no pin in the abstract")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"pin {name} is no port of the design")
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        port = ports[name]
        if pin["direction"] != port["direction"]:
            failures.append(f"pin {name} is {pin['direction']}, the port {port['direction']}")
        if pin["use"] != port["use"]:
            failures.append(f"pin {name} is used as {pin['use']}, the port as {port['use']}")
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
            continue
        if port["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, box in pin["shapes"]}
            if layers != port["layers"]:
                failures.append(f"pin {name} is on {', '.join(sorted(layers))}, the port on {', '.join(sorted(port['layers']))}")
            continue
        pattern, edge, layer = plan_for(name)
        for shape_layer, box in pin["shapes"]:
            if shape_layer != layer:
                failures.append(f"pin {name} is on {shape_layer}, where the pin plan puts {pattern} on {layer}")
            if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
                failures.append(f"pin {name} leaves the block")
            on = edges_of(box, width, height)
            if edge not in on:
                where = f"on the {' and '.join(on)} edge" if on else "off every edge"
                failures.append(f"pin {name} is {where}, where the pin plan puts {pattern} on the {edge} edge")

    # The mesh layers are the block's own over its whole area.
    for layer in MESH_LAYERS:
        boxes = obstructions.get(layer, [])
        if not boxes:
            failures.append(f"no {layer} obstruction")
        elif not covers(boxes, width, height):
            failures.append(f"the {layer} obstruction leaves part of the block open")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_lef: {args.lef} fails {len(failures)} checks")
        return 1
    signals = sum(1 for port in ports.values() if port["use"] not in ("POWER", "GROUND"))
    print(f"check_lef: {len(pins)} pins match the ports of {args.def_path} by name and direction; "
          f"{signals} signal pins on the edges and layers of the pin plan; size {size[0]:g} x {size[1]:g} um "
          f"equals the die; {' and '.join(MESH_LAYERS)} obstructed over the whole block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
