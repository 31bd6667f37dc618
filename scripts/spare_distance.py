#!/usr/bin/env python3
"""Distance from every logic cell of a placed DEF to the centre of the nearest spare-cell group."""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

# Spare cells are named spare_<group>_<cell>, and a group's centre is the
# mean of its cells' centres.
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_\w+$")
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW", "BLOCK", "PAD", "COVER", "RING")
TURNED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def read_lef(paths):
    """Class and size of each macro."""
    masters = {}
    for path in paths:
        name = None
        kind = None
        size = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind, size, pin = words[1], None, None, None
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [name]:
                    if kind is None or size is None:
                        raise InputError(f"{path}:{number}: macro {name} has no CLASS or SIZE")
                    masters[name] = (kind, size)
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: SIZE does not parse: {line.strip()}") from None
    if not masters:
        raise InputError(f"no macros in the LEFs {', '.join(paths)}")
    return masters


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_components(path, masters):
    """Name, master, class and centre in um of every placed component."""
    with open(path) as source:
        tokens = [token for line in source if not line.lstrip().startswith("#") for token in line.split()]
    if "DESIGN" not in tokens[:50]:
        raise InputError("no DESIGN statement at the top")
    try:
        scale = float(tokens[tokens.index("UNITS") + 3])
    except (ValueError, IndexError):
        raise InputError("no UNITS DISTANCE MICRONS statement") from None
    try:
        start = tokens.index("COMPONENTS")
        declared = int(tokens[start + 1])
        end = tokens.index("END", start)
        while tokens[end + 1] != "COMPONENTS":
            end = tokens.index("END", end + 1)
    except (ValueError, IndexError):
        raise InputError("no complete COMPONENTS section") from None
    if tokens[-2:] != ["END", "DESIGN"]:
        raise InputError("no END DESIGN at the end")

    cells = []
    statement = []
    for token in tokens[start + 3:end]:
        statement.append(token)
        if token != ";":
            continue
        if statement[0] != "-" or len(statement) < 4:
            raise InputError(f"unparsed component: {' '.join(statement)}")
        name, master_name = unescape(statement[1]), statement[2]
        if master_name not in masters:
            raise InputError(f"master {master_name} of {name} is not in the LEFs")
        kind, (width, height) = masters[master_name]
        place = next((index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")), None)
        if place is None or statement[place + 1] != "(" or statement[place + 4] != ")":
            raise InputError(f"component {name} is not placed")
        try:
            x, y = float(statement[place + 2]) / scale, float(statement[place + 3]) / scale
        except ValueError:
            raise InputError(f"component {name}: location does not parse") from None
        if statement[place + 5] in TURNED:
            width, height = height, width
        cells.append((name, master_name, kind, x + width / 2, y + height / 2, width * height))
        statement = []
    if statement:
        raise InputError("the COMPONENTS section ends inside a statement")
    if len(cells) != declared:
        raise InputError(f"COMPONENTS declares {declared} and holds {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology or cell LEF (repeat)")
    parser.add_argument("--max-um", type=float, default=30.0, help="largest distance allowed, um")
    parser.add_argument("--report", help="file for the table of groups")
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef)
        cells = read_components(options.def_file, masters)
    except (OSError, InputError) as error:
        print(f"ERROR: {options.def_file}: {error}")
        return 2

    groups = defaultdict(list)
    logic = []
    for name, master, kind, x, y, area in cells:
        match = SPARE_NAME.match(name)
        if match:
            groups[match.group(1)].append((name, master, x, y, area))
        elif not kind.startswith(LEFT_OUT_CLASSES):
            logic.append((name, x, y))
    if not groups:
        print(f"ERROR: {options.def_file}: no spare groups (no instance is named spare_<group>_<cell>)")
        return 2
    if not logic:
        print(f"ERROR: {options.def_file}: no logic cells to measure")
        return 2

    names = sorted(groups, key=lambda group: (len(group), group))
    centres = np.array([[np.mean([cell[2] for cell in groups[group]]), np.mean([cell[3] for cell in groups[group]])]
                        for group in names])
    places = np.array([[x, y] for _, x, y in logic])
    nearest = np.full(len(logic), np.inf)
    owner = np.zeros(len(logic), dtype=int)
    for index, centre in enumerate(centres):
        distance = np.hypot(places[:, 0] - centre[0], places[:, 1] - centre[1])
        closer = distance < nearest
        nearest[closer] = distance[closer]
        owner[closer] = index
    farthest = int(np.argmax(nearest))
    spare_cells = sum(len(members) for members in groups.values())
    spare_area = sum(cell[4] for members in groups.values() for cell in members)
    served = np.bincount(owner, minlength=len(names))

    print(f"spare_distance: {options.def_file}")
    print(f"spare_distance: {len(names)} groups, {spare_cells} spare cells, {spare_area:.2f} um2")
    print(f"spare_distance: {len(logic)} logic cells; farthest {logic[farthest][0]} at "
          f"({logic[farthest][1]:.2f}, {logic[farthest][2]:.2f}), {nearest[farthest]:.2f} um from group "
          f"{names[owner[farthest]]}")

    if options.report:
        with open(options.report, "w") as report:
            report.write(f"# Generated by scripts/spare_distance.py from {options.def_file}\n")
            report.write(f"# {len(names)} groups, {spare_cells} spare cells, {spare_area:.2f} um2, "
                         f"{len(logic)} logic cells, limit {options.max_um:g} um\n")
            report.write("# group  cells  centre_x  centre_y  logic_cells_served  farthest_um\n")
            for index, group in enumerate(names):
                mine = nearest[owner == index]
                report.write(f"{group:>6}  {len(groups[group]):>5}  {centres[index][0]:8.2f}  {centres[index][1]:8.2f}  "
                             f"{served[index]:>8}  {mine.max() if len(mine) else 0.0:8.2f}\n")

    over = int((nearest > options.max_um).sum())
    if over:
        print(f"FAIL: {logic[farthest][0]} is {nearest[farthest]:.1f} um from spare group {names[owner[farthest]]}, "
              f"over the limit of {options.max_um:g} um ({over} logic cell{'s' if over != 1 else ''} over it)")
        return 1
    print(f"spare_distance: every logic cell within {options.max_um:g} um of a spare group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
