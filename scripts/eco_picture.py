#!/usr/bin/env python3
"""Picture of the ECO layout: the cells that it adds to the start layout, the spare groups and the rest."""

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)", re.IGNORECASE)

BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (90, 90, 90)
ADDED = (214, 40, 40)
SPARE = (20, 90, 200)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path, sizes):
    scale = die = None
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if scale is None and (match := UNITS.match(line)):
                scale = int(match.group(1))
            elif die is None and (match := DIE.match(line)):
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed or unplaced component: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                if master not in sizes:
                    raise ValueError(f"{path}: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, width, height)
    if scale is None or die is None or not cells:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    return [value / scale for value in die], cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--changed", help="list of cells, one a line, drawn as changed although the start has them")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef)
        _, start = read_def(args.start, sizes)
        die, final = read_def(args.final, sizes)
        changed = set()
        if args.changed:
            with open(args.changed) as stream:
                changed = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
            missing = sorted(changed - set(final))
            if missing:
                raise ValueError(f"{args.changed}: {missing[0]} is not in {args.final}")
    except (OSError, ValueError) as error:
        print(f"ERROR eco_picture: {error}")
        return 2

    # Cells grow to at least one pixel, so that single gates stay visible
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width, height = args.width, int((y1 - y0) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    counts = {"added": 0, "spare": 0}
    layers = ([], [], [])
    for name, (master, x, y, w, h) in final.items():
        if FILL.match(master):
            continue
        if name in changed:
            layers[2].append((ADDED, x, y, w, h))
            counts["added"] += 1
        elif name.startswith("spare_"):
            layers[2].append((SPARE, x, y, w, h))
            counts["spare"] += 1
        elif name not in start:
            layers[2].append((ADDED, x, y, w, h))
            counts["added"] += 1
        elif master.startswith("fakeram"):
            layers[0].append((MACRO, x, y, w, h))
        else:
            layers[1].append((CELL, x, y, w, h))
    for layer in layers:
        for colour, x, y, w, h in layer:
            left = int((x - x0) * scale)
            right = max(left + 1, int((x + w - x0) * scale))
            top = height - 1 - int((y + h - y0) * scale)
            bottom = max(top + 1, height - 1 - int((y - y0) * scale))
            if colour in (ADDED, SPARE):
                left, right, top, bottom = left - 1, right + 1, top - 1, bottom + 1
            for row in range(max(0, top), min(height, bottom)):
                start_index = (row * width + max(0, left)) * 3
                span = max(0, min(width, right) - max(0, left))
                pixels[start_index:start_index + span * 3] = bytes(colour) * span
    write_png(args.png, pixels, width, height)
    print(f"eco_picture: {counts['added']} added or changed cells in red and {counts['spare']} spare cells in blue, "
          f"{width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
