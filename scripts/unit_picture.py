#!/usr/bin/env python3
"""Picture of the placed block with the cells of each unit in their own colour."""

import argparse
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units and their instance prefixes
# The longest prefix wins, so the solver is taken out of the engine and the
# output FIFO stays in the blend.
UNITS = [
    ("receiver", "receiver", "#e69f00", ["u_receiver/"]),
    ("row_filter", "row filter", "#cfae00", ["u_row_filter/"]),
    ("builder", "pyramid builder", "#009e73", ["u_builder/"]),
    ("engine", "engine", "#0a5fa8", ["u_engine/"]),
    ("solver", "solver", "#6cc3f0", ["u_engine/u_solver/"]),
    ("slice0", "seam slice 0", "#e08ad6", ["g_seam[0].u_slice/"]),
    ("slice1", "seam slice 1", "#c86bc0", ["g_seam[1].u_slice/"]),
    ("slice2", "seam slice 2", "#ad4fa8", ["g_seam[2].u_slice/"]),
    ("slice3", "seam slice 3", "#8e378c", ["g_seam[3].u_slice/"]),
    ("slice4", "seam slice 4", "#6e226d", ["g_seam[4].u_slice/"]),
    ("blend", "blend and FIFO", "#d03c12", ["u_blend/", "u_blend/u_output_fifo/"]),
    ("control", "APB and BIST", "#7b5a3c", ["u_apb/", "u_regs/", "u_bist/", "u_core_reset/", "u_apb_reset/"]),
]
UNIT_NAMES = {unit[0] for unit in UNITS}
BUFFER_COLOUR = "#b9b9b9"
STRAY_COLOUR = "#000000"
MACRO_COLOUR = "#404040"

# Cells outside the units
# Clock tree, repair, hold and port buffers and the top's scan and reset
# delay cells belong to no unit.
BUFFER_NAMES = re.compile(
    r"(clkbuf|clkload|hold|rebuffer|split|wire|input|output|load_slew|max_length|max_cap|fanout|"
    r"macro_clock_buffer|scan_en_leaf_|scan_en_branch_|scan_in_|scan_out_|scan_lockup_|"
    r"rst_n_delay_|presetn_delay_|test_mode_delay_)"
)

# Synthesis writes the design flat and names its gates by number, as the
# layout's timing repair does with the gates it adds after scan stitching, so
# these gates are given to a unit through their connections instead.
NUMBERED_NAMES = re.compile(r"(_\d+_|remap\d+)$")

# Clock and scan pins say nothing about the unit a gate works for.
SKIPPED_PINS = {"CLK", "clk", "SE", "SI"}

SECTIONS = {"VIAS", "PINS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES",
            "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
TURNED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.outputs = set()


class Cell:
    def __init__(self, name, master, box):
        self.name = name
        self.master = master
        self.box = box
        self.inputs = []
        self.outputs = []


def read_lef(paths, masters):
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], Master(words[1]))
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    if macro.width is None or macro.kind is None:
                        raise InputError(f"{path}:{number}: macro {macro.name} has no SIZE or CLASS")
                    macro = pin = None
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        macro.outputs.add(pin)
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, masters):
    design = {"die": None, "rows": [], "cells": {}, "nets": []}
    scale = None
    section = None
    statement = []
    net = None
    routing = False
    declared = {}
    finished = False

    with open(path) as source:
        for number, line in enumerate(source, 1):
            where = f"{path}:{number}"

            # Routing of a net
            if routing:
                if line.rstrip().endswith(";"):
                    routing = False
                continue

            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if section is None:
                keyword = words[0]
                if keyword == "END" and words[1:2] == ["DESIGN"]:
                    finished = True
                    break
                if scale is None and keyword in ("DIEAREA", "ROW", "COMPONENTS"):
                    raise InputError(f"{where}: {keyword} comes before UNITS")
                if keyword in ("COMPONENTS", "NETS") or keyword in SECTIONS:
                    section = keyword
                    if keyword in ("COMPONENTS", "NETS"):
                        declared[keyword] = int(words[1])
                elif keyword == "UNITS":
                    scale = float(words[3])
                elif keyword == "DIEAREA":
                    points = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(points) != 4:
                        raise InputError(f"{where}: only a rectangular DIEAREA is drawn")
                    design["die"] = [value / scale for value in points]
                elif keyword == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8:10] != ["BY", "1"] or words[10] != "STEP":
                        raise InputError(f"{where}: only horizontal rows are drawn: {line.strip()}")
                    x, y, count = float(words[3]) / scale, float(words[4]) / scale, int(words[7])
                    design["rows"].append((x, y, x + count * float(words[11]) / scale, y))
                elif keyword not in STATEMENTS:
                    raise InputError(f"{where}: unparsed line: {line.strip()}")
                continue

            if words[0] == "END":
                if words[1:2] != [section]:
                    raise InputError(f"{where}: END {words[1:2]} inside {section}")
                if statement or net is not None:
                    raise InputError(f"{where}: {section} ends inside a statement")
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                add_component(design, statement, masters, scale, where)
                statement = []

            # Connections of a net
            elif section == "NETS":
                position = 0
                if words[0] == "-":
                    if net is not None:
                        raise InputError(f"{where}: net {net[0]} has no end")
                    net = (unescape(words[1]), [])
                    position = 2
                elif net is None:
                    raise InputError(f"{where}: unparsed line in NETS: {line.strip()}")
                while position < len(words):
                    word = words[position]
                    if word == "(":
                        if words[position + 1] == "*":
                            raise InputError(f"{where}: net {net[0]} connects by wildcard")
                        if words[position + 1] != "PIN":
                            net[1].append((unescape(words[position + 1]), words[position + 2]))
                        position = words.index(")", position) + 1
                    elif word == ";":
                        design["nets"].append(net)
                        net = None
                        break
                    elif word == "+":
                        design["nets"].append(net)
                        net = None
                        routing = not line.rstrip().endswith(";")
                        break
                    else:
                        raise InputError(f"{where}: unparsed word {word!r} in net {net[0]}")

    if not finished:
        raise InputError(f"{path}: ends inside {section or 'the design'}, with no END DESIGN")
    if design["die"] is None or not design["rows"]:
        raise InputError(f"{path}: no DIEAREA or no ROW")
    for keyword, count in (("COMPONENTS", len(design["cells"])), ("NETS", len(design["nets"]))):
        if keyword not in declared:
            raise InputError(f"{path}: no {keyword} section")
        if declared[keyword] != count:
            raise InputError(f"{path}: {keyword} declares {declared[keyword]} and holds {count}")
    return design


def add_component(design, statement, masters, scale, where):
    if statement[0] != "-" or len(statement) < 4:
        raise InputError(f"{where}: unparsed component: {' '.join(statement)}")
    name, master_name = unescape(statement[1]), statement[2]
    master = masters.get(master_name)
    if master is None:
        raise InputError(f"{where}: master {master_name} of {name} is not in the LEFs")
    place = next((index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")), None)
    if place is None or statement[place + 1] != "(":
        raise InputError(f"{where}: {name} is not placed")
    x, y = float(statement[place + 2]) / scale, float(statement[place + 3]) / scale
    width, height = master.width, master.height
    if statement[place + 5] in TURNED:
        width, height = height, width
    design["cells"][name] = Cell(name, master, (x, y, x + width, y + height))


def classify(cells):
    prefixes = sorted(((prefix, unit[0]) for unit in UNITS for prefix in unit[3]), key=lambda item: -len(item[0]))
    classes = {}
    hits = Counter()
    for cell in cells:
        kind = cell.master.kind
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            classes[cell.name] = "fill"
            continue
        match = next((item for item in prefixes if cell.name.startswith(item[0])), None)
        if match:
            hits[match[0]] += 1
            classes[cell.name] = "macro" if kind.startswith("BLOCK") else match[1]
        elif BUFFER_NAMES.match(cell.name):
            classes[cell.name] = "buffer"
        elif NUMBERED_NAMES.match(cell.name):
            classes[cell.name] = "numbered"
        else:
            classes[cell.name] = "stray"
    return classes, hits


def connect(design):
    cells = design["cells"]
    for name, pins in design["nets"]:
        driver = None
        sinks = []
        for instance, pin in pins:
            cell = cells.get(instance)
            if cell is None:
                raise InputError(f"net {name} names the missing instance {instance}")
            if pin in cell.master.outputs:
                driver = cell
            elif pin not in SKIPPED_PINS:
                sinks.append(cell)
        if driver is None:
            continue
        for cell in sinks:
            cell.inputs.append(driver)
            driver.outputs.append(cell)


def attribute(cells, classes):
    """Gives each numbered gate the unit of the cells it feeds, or else of those that feed it."""
    owner = {}
    for cell in cells:
        kind = classes[cell.name]
        if kind in UNIT_NAMES:
            owner[cell.name] = kind
        elif kind == "macro":
            owner[cell.name] = next(unit[0] for unit in UNITS
                                    if any(cell.name.startswith(prefix) for prefix in unit[3]))

    # Breadth first, one level at a time
    # A gate that feeds several units goes to the one with most votes, and a
    # tie to the nearest voter, so that shared decode is not all given to the
    # unit that comes first in the DEF.
    passable = {"numbered", "buffer"}
    for direction in ("inputs", "outputs"):
        frontier = [cell for cell in cells if cell.name in owner]
        while frontier:
            votes = defaultdict(dict)
            for cell in frontier:
                unit = owner[cell.name]
                for neighbour in getattr(cell, direction):
                    if neighbour.name in owner or classes[neighbour.name] not in passable:
                        continue
                    count, distance = votes[neighbour].get(unit, (0, float("inf")))
                    votes[neighbour][unit] = (count + 1, min(distance, spacing(cell, neighbour)))
            for neighbour, tally in votes.items():
                owner[neighbour.name] = max(tally, key=lambda unit: (tally[unit][0], -tally[unit][1]))
            frontier = list(votes)
    return owner


def spacing(first, second):
    return abs(first.box[0] - second.box[0]) + abs(first.box[1] - second.box[1])


def report(cells, classes, owner, hits, limit):
    counted = [cell for cell in cells if classes[cell.name] not in ("fill", "macro")]
    groups = []
    failures = []
    for unit, label, _, prefixes in UNITS:
        named = [cell for cell in counted if classes[cell.name] == unit]
        joined = [cell for cell in counted if classes[cell.name] == "numbered" and owner.get(cell.name) == unit]
        groups.append((label, named, joined))
        for prefix in prefixes:
            if hits[prefix] == 0:
                failures.append(f"prefix {prefix} of {label} matches no cell")
    loose = [cell for cell in counted if classes[cell.name] == "numbered" and cell.name not in owner]
    strays = [cell for cell in counted if classes[cell.name] == "stray"]
    groups.append(("buffers outside units", [cell for cell in counted if classes[cell.name] == "buffer"], []))
    groups.append(("numbered, in no unit", [], loose))
    groups.append(("named, in no unit", strays, []))

    # Cells, area and centre of area
    total_area = sum(map(area_of, counted))
    print(f"{'unit':24} {'by name':>8} {'by net':>8} {'cells':>8} {'area um2':>10} {'area %':>7} "
          f"{'x um':>7} {'y um':>7}")
    for label, named, joined in groups:
        members = named + joined
        area = sum(map(area_of, members))
        if area:
            x = sum(area_of(cell) * (cell.box[0] + cell.box[2]) / 2 for cell in members) / area
            y = sum(area_of(cell) * (cell.box[1] + cell.box[3]) / 2 for cell in members) / area
            centre = f"{x:7.1f} {y:7.1f}"
        else:
            centre = f"{'-':>7} {'-':>7}"
        print(f"{label:24} {len(named):8d} {len(joined):8d} {len(members):8d} {area:10.1f} "
              f"{100 * area / total_area:7.1f} {centre}")
    print(f"{'standard cells':24} {'':8} {'':8} {len(counted):8d} {total_area:10.1f}")
    macros = [cell for cell in cells if classes[cell.name] == "macro"]
    fill = sum(1 for cell in cells if classes[cell.name] == "fill")
    print(f"macros: {len(macros)}, {sum(map(area_of, macros)):.1f} um2; fill, decap and tap cells: {fill}, not drawn")

    unowned = len(loose) + len(strays)
    share = 100 * unowned / max(len(counted), 1)
    print(f"cells in no unit and no buffer class: {unowned} of {len(counted)} ({share:.2f} %, limit {limit} %)")
    if share > limit:
        examples = ", ".join(cell.name for cell in (strays + loose)[:5])
        failures.append(f"{share:.2f} % of the cells are in no unit and no buffer class, such as {examples}")
    return failures


def area_of(cell):
    x1, y1, x2, y2 = cell.box
    return (x2 - x1) * (y2 - y1)


def draw(design, classes, owner, path, width, source):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    colours = {unit[0]: unit[2] for unit in UNITS}
    colours.update(buffer=BUFFER_COLOUR, stray=STRAY_COLOUR)
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(colours)}
    outline = layout.layer(100, 0)
    macro_fill = layout.layer(101, 0)
    text = layout.layer(102, 0)
    generator = db.TextGenerator.default_generator()

    def label(string, x, y, height, centre=False):
        region = generator.text(string, layout.dbu, height / generator.dheight())
        anchor = region.bbox().center() if centre else region.bbox().p1
        shift = db.Vector(round(x / layout.dbu) - anchor.x, round(y / layout.dbu) - anchor.y)
        top.shapes(text).insert(region.moved(shift))

    # Standard cells
    for cell in design["cells"].values():
        kind = classes[cell.name]
        if kind in ("fill", "macro"):
            continue
        if kind == "numbered":
            kind = owner.get(cell.name, "stray")
        top.shapes(layers[kind]).insert(db.DBox(*cell.box))

    # Die, core and macros
    die = db.DBox(*design["die"])
    rows = design["rows"]
    row_height = min(cell.master.height for cell in design["cells"].values() if cell.master.kind == "CORE")
    core = db.DBox(min(row[0] for row in rows), min(row[1] for row in rows),
                   max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    top.shapes(outline).insert(die)
    top.shapes(outline).insert(core)
    for cell in design["cells"].values():
        if classes[cell.name] != "macro":
            continue
        macro = db.DBox(*cell.box)
        top.shapes(macro_fill).insert(macro)
        top.shapes(outline).insert(macro)
        found = re.match(r"g_seam\[(\d)\]\.u_slice/u_(\w+)/u_macro$", cell.name)
        name = f"{found.group(2)} {found.group(1)}" if found else cell.name
        label(name, macro.center().x, macro.center().y, 3.2, centre=True)

    # Legend
    entries = [(unit[0], unit[1]) for unit in UNITS if not unit[0].startswith("slice")]
    entries.insert(5, ("slices", "seam slices 0 to 4"))
    entries.append(("buffer", "buffers outside units"))
    if any(classes[name] == "stray" or (classes[name] == "numbered" and name not in owner) for name in classes):
        entries.append(("stray", "in no unit"))
    entries.append(("macro", "SRAM macro"))
    columns = 4
    for index, (name, string) in enumerate(entries):
        x = die.left + (index % columns) * die.width() / columns
        y = die.bottom - 10.0 - (index // columns) * 7.0
        swatch = db.DBox(x, y, x + 8.0, y + 4.0)
        if name == "slices":
            for shade in range(5):
                top.shapes(layers[f"slice{shade}"]).insert(db.DBox(x + 1.6 * shade, y, x + 1.6 * (shade + 1), y + 4.0))
        elif name == "macro":
            top.shapes(macro_fill).insert(swatch)
            top.shapes(outline).insert(swatch)
        else:
            top.shapes(layers[name]).insert(swatch)
        label(string, x + 10.0, y, 4.0)
    legend_bottom = die.bottom - 10.0 - ((len(entries) - 1) // columns) * 7.0 - 3.0

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, dither, line_width=0):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = node.frame_color = int(fill[1:], 16)
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    # Layers listed later are drawn on top.
    show(macro_fill, "#eeeeee", 0)
    for name, layer in layers.items():
        show(layer, colours[name], 0)
    show(outline, MACRO_COLOUR, 1, 1)
    show(text, "#000000", 0)

    # Oversampling blends the sub-pixel cells into the white ground and pales
    # the sparse channels between the macros, so the picture is drawn without it.
    view.max_hier()
    frame = db.DBox(die.left - 2.0, legend_bottom, die.right + 2.0, die.top + 2.0)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(path, width, height, 1, 1, 0, frame, False)
    note_generator(path, f"Generated by scripts/unit_picture.py from {source}")


def note_generator(path, comment):
    with open(path, "rb") as picture:
        data = picture.read()
    body = b"tEXt" + b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", help="picture to write; without it only the table is printed")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels (default 900)")
    parser.add_argument("--limit", type=float, default=3.0,
                        help="highest share in percent of cells in no unit and no buffer class (default 3)")
    options = parser.parse_args()
    start = time.time()

    try:
        masters = {}
        read_lef(options.lef, masters)
        design = read_def(options.def_file, masters)
        connect(design)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"ERROR: {error}")
        return 2
    cells = list(design["cells"].values())
    print(f"read {len(cells)} components and {len(design['nets'])} nets in {time.time() - start:.1f} s")

    classes, hits = classify(cells)
    owner = attribute(cells, classes)
    failures = report(cells, classes, owner, hits, options.limit)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1

    if options.png:
        draw(design, classes, owner, options.png, options.width, options.def_file)
        print(f"wrote {options.png} ({options.width} px wide) in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
