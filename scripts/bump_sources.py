#!/usr/bin/env python3
"""Supply feed points under the chip's bumps, from the straps of a routed DEF."""

import argparse
import re
import shlex
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(r"\(\s*(" + NUMBER + r"|\*)\s+(" + NUMBER + r"|\*)(?:\s+" + NUMBER + r")?\s*\)")
WIRE_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW)\s+(\S+)\s+(" + NUMBER + r")")


class DefError(Exception):
    pass


def read_def(path, nets):
    """Die box and the straight special wires of the given nets, in microns."""
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    scale = float(units.group(1))

    die = re.search(r"DIEAREA\s+((?:\([^)]*\)\s*)+);", text)
    if not die:
        raise DefError("no DIEAREA statement")
    corners = [(float(x) / scale, float(y) / scale) for x, y in POINT.findall(die.group(1))]
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        raise DefError("no SPECIALNETS section")

    wires = {net: [] for net in nets}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in wires:
            continue
        starts = list(WIRE_START.finditer(statement))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(statement)
            layer, width = start.group(1), float(start.group(2)) / scale
            path = statement[start.end():end]
            points = []
            for x, y in POINT.findall(path):
                last_x, last_y = points[-1] if points else (None, None)
                points.append((last_x if x == "*" else float(x) / scale,
                               last_y if y == "*" else float(y) / scale))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if width > 0 and (x1 == x2 or y1 == y2) and (x1, y1) != (x2, y2):
                    wires[name.group(1)].append((layer, width, x1, y1, x2, y2))
    return die_box, wires


def layer_number(layer):
    match = re.search(r"(\d+)$", layer)
    return int(match.group(1)) if match else -1


def bump_centres(die_box, pitch, offset):
    """Bumps of one rail: a square grid of the given pitch, shifted from the die centre."""
    x_min, y_min, x_max, y_max = die_box
    x0 = (x_min + x_max) / 2 + offset
    y0 = (y_min + y_max) / 2 + offset
    first_i = -int((x0 - x_min) // pitch)
    first_j = -int((y0 - y_min) // pitch)
    centres = []
    j = first_j
    while y0 + j * pitch <= y_max:
        i = first_i
        while x0 + i * pitch <= x_max:
            centres.append((x0 + i * pitch, y0 + j * pitch))
            i += 1
        j += 1
    return centres


def points_under_pad(wires, layer, centre, pad):
    """Points on each strap under a square pad: both pad edges and its centre line."""
    half = pad / 2
    points = []
    for wire_layer, width, x1, y1, x2, y2 in wires:
        if wire_layer != layer:
            continue
        vertical = x1 == x2
        if vertical:
            strap, low, high = x1, min(y1, y2), max(y1, y2)
            pad_across, pad_along = centre
        else:
            strap, low, high = y1, min(x1, x2), max(x1, x2)
            pad_along, pad_across = centre
        if abs(strap - pad_across) > half + width / 2:
            continue
        start, stop = max(low, pad_along - half), min(high, pad_along + half)
        if start > stop:
            continue
        for along in sorted({start, min(max(pad_along, start), stop), stop}):
            points.append((strap, along) if vertical else (along, strap))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="TOML file for the sign-off configuration")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--layer", help="strap layer under the bumps (default: the highest layer of the two nets)")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um (default 50)")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um (default 16)")
    options = parser.parse_args()

    nets = (options.power, options.ground)
    try:
        die_box, wires = read_def(options.def_file, nets)
    except (OSError, DefError) as error:
        print(f"ERROR: {options.def_file}: {error}")
        return 2

    layers = {wire[0] for net in nets for wire in wires[net]}
    layer = options.layer or max(layers, key=layer_number, default=None)
    if layer is None:
        print(f"ERROR: {options.def_file}: no straight special wires on {' or '.join(nets)}")
        return 2

    # VDD and VSS grids interleave, each shifted a quarter pitch from the die
    # centre in x and y, so that VSS bumps sit in the middle of VDD squares.
    sources = {}
    for net, offset in ((options.power, -options.pitch / 4), (options.ground, options.pitch / 4)):
        bumps = bump_centres(die_box, options.pitch, offset)
        points = []
        fed = 0
        for centre in bumps:
            under = points_under_pad(wires[net], layer, centre, options.pad)
            fed += bool(under)
            points.extend(under)
        if not points:
            print(f"ERROR: no {layer} strap of {net} lies under any bump")
            return 1
        sources[net] = points
        print(f"{net}: {fed} of {len(bumps)} bumps on {layer}, {len(points)} points")

    command = " ".join(["python3", "scripts/bump_sources.py"] + [shlex.quote(word) for word in sys.argv[1:]])
    with open(options.out, "w") as handle:
        handle.write(f"# Generated by {command}\n")
        handle.write(f"# Bumps of {options.pad:g} um on a {options.pitch:g} um pitch per rail, points on the {layer} straps under each\n\n")
        handle.write("[power]\n")
        for net, points in sources.items():
            handle.write(f"sources.{net} = [\n")
            for x, y in points:
                handle.write(f'    ["{layer}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
