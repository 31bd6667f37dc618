"""Sign-off DRC windows that hold an ECO's change, and the draws that saw them.

The die is cut into windows on a grid (34 by 17 for this block), and a
sign-off DRC run checks a draw of them, each cut out with a halo into
drc/window*.gds of its folder. A window is taken as seen by a draw when one
of that draw's window files has its centre in the window's grid cell.

The changes come from the layer comparison's report (every wire, patch and
via added or removed, with its points), or from the cells that a final DEF
adds to a start DEF.
"""

import argparse
import glob
import os
import re
import sys

CHANGE = re.compile(r"^  net (\S+) (added|removed) (\S+) (wire|patch|via) (.*)$")
POINT = re.compile(r"\( (-?\d+) (-?\d+)")


def die_of(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return units, (x1, y1, x2, y2)
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no UNITS or DIEAREA before COMPONENTS")


def components(def_path):
    places = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return places
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    raise ValueError(f"{def_path}: no complete COMPONENTS section")


def changed_points(report, units):
    points = []
    section = False
    with open(report) as stream:
        for line in stream:
            if line.startswith("Changes on the other layers"):
                section = True
                continue
            if section and line.startswith("  net "):
                match = CHANGE.match(line.rstrip("\n"))
                if not match:
                    raise ValueError(f"{report}: unparsed line {line.strip()!r}")
                found = [(int(x) / units, int(y) / units) for x, y in POINT.findall(match.group(5))]
                if not found:
                    raise ValueError(f"{report}: no point in {line.strip()!r}")
                points.extend(found)
            elif section and line.strip() and not line.startswith("  "):
                break
    if not section:
        raise ValueError(f"{report}: no section 'Changes on the other layers'")
    return points


def window_of(point, die, columns, rows):
    x1, y1, x2, y2 = die
    column = min(int((point[0] - x1) / ((x2 - x1) / columns)), columns - 1)
    row = min(int((point[1] - y1) / ((y2 - y1) / rows)), rows - 1)
    return column, row


def drawn_windows(folder, die, columns, rows):
    import klayout.db as db
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        raise ValueError(f"{folder}: no drc/window*.gds")
    windows = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        # Straps, rails and the cells on the window's edge reach out of it, so
        # the window's centre is the median of the centres of the layers that
        # stay within about one window
        top = layout.top_cell()
        centres = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() < 20 and box.height() < 20:
                centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        if not centres:
            raise ValueError(f"{path}: no layer with the extent of a window")
        xs = sorted(x for x, _ in centres)
        ys = sorted(y for _, y in centres)
        windows.add(window_of((xs[len(xs) // 2], ys[len(ys) // 2]), die, columns, rows))
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the die")
    parser.add_argument("--layers", help="report of scripts/def_layer_compare.py: windows of changed wiring")
    parser.add_argument("--start", help="start DEF: windows of the cells that --def adds to it")
    parser.add_argument("--draw", action="append", default=[], help="a sign-off run folder with drc/window*.gds")
    parser.add_argument("--columns", type=int, default=34)
    parser.add_argument("--rows", type=int, default=17)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if bool(options.layers) == bool(options.start):
        parser.error("give either --layers or --start")

    try:
        units, die = die_of(options.def_file)
        if options.layers:
            points = changed_points(options.layers, units)
            what = f"windows holding wiring changed in {options.layers}"
        else:
            before = components(options.start)
            after = components(options.def_file)
            points = [(x / units, y / units) for name, (x, y) in after.items() if name not in before]
            what = f"windows holding cells that {options.def_file} adds to {options.start}"
        if not points:
            raise ValueError("no change to place in a window")
        targets = {window_of(point, die, options.columns, options.rows) for point in points}
        draws = [(folder, drawn_windows(folder, die, options.columns, options.rows)) for folder in options.draw]
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    seen = set()
    lines = [f"# generated by scripts/eco_windows.py; grid {options.columns} x {options.rows} on the die of "
             f"{options.def_file}",
             f"{what}: {len(targets)} of {options.columns * options.rows}", "", "draw windows_drawn target_windows_seen"]
    for folder, windows in draws:
        seen |= windows & targets
        lines.append(f"{folder} {len(windows)} {len(windows & targets)}")
    unseen = sorted(targets - seen)
    lines += ["", f"seen by the draws together: {len(seen)} of {len(targets)}",
              f"unseen: {' '.join(f'{column},{row}' for column, row in unseen) if unseen else 'none'}"]
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:2] + lines[-2:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
