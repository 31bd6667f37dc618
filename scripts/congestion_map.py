#!/usr/bin/env python3
"""Global routing congestion by layer and region, and a heat map, from the dump of congestion_grid.tcl."""

import argparse
import shutil
import struct
import subprocess
import sys
import zlib
from collections import defaultdict

# Heat map colours by usage over capacity, with magenta over 100%
RAMP = ((0.0, (20, 20, 40)), (0.25, (40, 60, 150)), (0.5, (40, 150, 140)), (0.75, (230, 200, 40)),
        (0.9, (240, 120, 20)), (1.0, (220, 20, 20)))
OVERFLOW_COLOUR = (255, 0, 255)
MACRO_COLOUR = (210, 210, 210)
BACKGROUND = (255, 255, 255)

# Band around the pyramid row that still counts as its region, um
PYRAMID_MARGIN = 5.0

# Share of the gcells over macros at which a layer counts as blocked there
BLOCKED_SHARE = 0.9

# Hot gcells this many gcells apart or closer make one hot spot
SPOT_REACH = 4


class GridError(Exception):
    pass


class Grid:
    def __init__(self, path):
        self.macros = []
        self.layers = []
        self.directions = {}
        self.capacity = {}
        self.usage = {}
        self.die = None
        self.xs = self.ys = None
        self.source = path
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                self.parse(path, number, line.split())
        if self.die is None or self.xs is None or self.ys is None or not self.layers:
            raise GridError(f"{path}: die, grid lines or layers are missing")
        for layer in self.layers:
            for table in (self.capacity, self.usage):
                rows = table[layer]
                if sorted(rows) != list(range(len(self.ys))):
                    raise GridError(f"{path}: layer {layer} lacks rows")
                if any(len(values) != len(self.xs) for values in rows.values()):
                    raise GridError(f"{path}: layer {layer} has a row of the wrong length")
        self.find_blocked()

    def parse(self, path, number, fields):
        if fields[:1] == ["#"] and "from" in fields:
            self.source = fields[fields.index("from") + 1]
        if not fields or fields[0].startswith("#"):
            return
        try:
            keyword = fields[0]
            if keyword == "die":
                self.die = tuple(float(value) for value in fields[1:5])
            elif keyword == "grid_x":
                self.xs = [float(value) for value in fields[1:]]
            elif keyword == "grid_y":
                self.ys = [float(value) for value in fields[1:]]
            elif keyword == "macro":
                self.macros.append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif keyword == "layer":
                self.layers.append(fields[1])
                self.directions[fields[1]] = fields[2]
                self.capacity[fields[1]] = {}
                self.usage[fields[1]] = {}
            elif keyword in ("capacity", "usage"):
                table = self.capacity if keyword == "capacity" else self.usage
                table[self.layers[-1]][int(fields[1])] = [float(value) for value in fields[2:]]
            else:
                raise ValueError(f"unknown keyword {keyword}")
        except (ValueError, IndexError) as error:
            raise GridError(f"{path}: line {number} does not parse ({error})") from None

    def find_blocked(self):
        """Layers full in nearly every gcell over a macro count as blocked there and are left out."""
        inside = [(column, row) for row in range(len(self.ys)) for column in range(len(self.xs))
                  if self.over_macro(column, row)]
        self.over_macros = set(inside)
        self.blocked = set()
        for layer in self.layers:
            full = sum(1 for column, row in inside
                       if self.usage[layer][row][column] >= self.capacity[layer][row][column] > 0)
            if inside and full >= BLOCKED_SHARE * len(inside):
                self.blocked.add(layer)

    def over_macro(self, column, row):
        x0, y0, x1, y1 = self.box(column, row)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        return any(box[0] <= x < box[2] and box[1] <= y < box[3] for name, box in self.macros)

    def box(self, column, row):
        right = self.xs[column + 1] if column + 1 < len(self.xs) else self.die[2]
        top = self.ys[row + 1] if row + 1 < len(self.ys) else self.die[3]
        return self.xs[column], self.ys[row], right, top

    def heat(self, column, row):
        """Usage over capacity of the fuller direction, summed over its layers."""
        worst = None
        for direction in ("horizontal", "vertical"):
            usage = capacity = 0.0
            for layer in self.layers:
                if self.directions[layer] == direction and self.ratio(layer, column, row) is not None:
                    usage += self.usage[layer][row][column]
                    capacity += self.capacity[layer][row][column]
            if capacity > 0:
                worst = max(worst or 0.0, usage / capacity)
        return worst

    def ratio(self, layer, column, row):
        if layer in self.blocked and (column, row) in self.over_macros:
            return None
        capacity = self.capacity[layer][row][column]
        usage = self.usage[layer][row][column]
        if capacity > 0:
            return usage / capacity
        return float("inf") if usage > 0 else None


# Regions
class Regions:
    def __init__(self, grid):
        band = [box for name, box in grid.macros if "/u_pyr/" not in name]
        pyramid = [box for name, box in grid.macros if "/u_pyr/" in name]
        self.macros = [box for name, box in grid.macros]
        self.band_bottom = min(box[1] for box in band) if band else None
        self.channels = []
        references = sorted(box for name, box in grid.macros if "/u_ref/" in name)
        warps = sorted(box for name, box in grid.macros if "/u_even/" in name)
        for seam, (reference, warp) in enumerate(zip(references, warps)):
            self.channels.append((f"north channel {seam}", (reference[2], self.band_bottom, warp[0], grid.die[3])))
        # The east bank of the row faces a channel of its own, as wide as those between pairs.
        self.pyramid = None
        if pyramid:
            edges = sorted(pyramid)
            gaps = [right[0] - left[2] for left, right in zip(edges, edges[1:]) if right[0] - left[2] > 1.0]
            self.pyramid = (edges[0][0] - PYRAMID_MARGIN, grid.die[1],
                            max(box[2] for box in pyramid) + max(gaps, default=0.0) + PYRAMID_MARGIN,
                            max(box[3] for box in pyramid) + PYRAMID_MARGIN)

    def of(self, x, y):
        for name, box in self.channels:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
        if self.pyramid and self.pyramid[0] <= x < self.pyramid[2] and y < self.pyramid[3]:
            return "around the pyramid row"
        if self.band_bottom is not None and y >= self.band_bottom:
            inside = any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in self.macros)
            return "north band, over macros" if inside else "north band, elsewhere"
        return "core logic"

    def names(self):
        return [name for name, box in self.channels] + ["north band, over macros", "north band, elsewhere",
                                                        "around the pyramid row", "core logic"]


def table(headers, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)), rule]
    for line in lines:
        text.append("  ".join(str(item).ljust(width) for item, width in zip(line, widths)))
    text.append(rule)
    return "\n".join(text)


def share(usage, capacity):
    return f"{usage:.0f}/{capacity:.0f} ({100 * usage / capacity:.0f}%)" if capacity else "blocked"


# Hot spots: gcells over a share of their capacity on any layer, joined with those a few gcells away
def hot_spots(grid, threshold):
    hot = {}
    for row in range(len(grid.ys)):
        for column in range(len(grid.xs)):
            ratios = [grid.ratio(layer, column, row) for layer in grid.layers]
            worst = max((ratio for ratio in ratios if ratio is not None), default=None)
            if worst is not None and worst > threshold:
                hot[column, row] = worst
    spots = []
    seen = set()
    for start in sorted(hot):
        if start in seen:
            continue
        members = []
        stack = [start]
        seen.add(start)
        while stack:
            column, row = stack.pop()
            members.append((column, row))
            for step_x in range(-SPOT_REACH, SPOT_REACH + 1):
                for step_y in range(-SPOT_REACH, SPOT_REACH + 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in hot and neighbour not in seen:
                        seen.add(neighbour)
                        stack.append(neighbour)
        spots.append(members)
    return hot, spots


def colour(ratio):
    if ratio is None:
        return None
    if ratio > 1.0:
        return OVERFLOW_COLOUR
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw(grid, path, width, title, source):
    margin = 10
    scale = (width - 2 * margin) / len(grid.xs)
    map_width = round(scale * len(grid.xs))
    map_height = round(scale * len(grid.ys))
    top = 30
    legend_top = top + map_height + 12
    height = legend_top + 40
    pixels = [[BACKGROUND] * width for _ in range(height)]

    worst = [[grid.heat(column, row) for column in range(len(grid.xs))] for row in range(len(grid.ys))]
    for y in range(map_height):
        row = min(len(grid.ys) - 1, int((map_height - 1 - y) / scale))
        for x in range(map_width):
            column = min(len(grid.xs) - 1, int(x / scale))
            pixel = colour(worst[row][column])
            pixels[top + y][margin + x] = pixel if pixel else RAMP[0][1]

    # Macro outlines
    die_width = grid.die[2] - grid.die[0]
    die_height = grid.die[3] - grid.die[1]
    for name, (x0, y0, x1, y1) in grid.macros:
        left = margin + round((x0 - grid.die[0]) / die_width * (map_width - 1))
        right = margin + round((x1 - grid.die[0]) / die_width * (map_width - 1))
        upper = top + round((1 - (y1 - grid.die[1]) / die_height) * (map_height - 1))
        lower = top + round((1 - (y0 - grid.die[1]) / die_height) * (map_height - 1))
        for x in range(left, right + 1):
            pixels[upper][x] = pixels[lower][x] = MACRO_COLOUR
        for y in range(upper, lower + 1):
            pixels[y][left] = pixels[y][right] = MACRO_COLOUR

    # Legend bar, 0 to 100%, then the overflow colour
    bar_left, bar_width = margin + 60, 300
    for x in range(bar_width):
        pixel = colour(x / (bar_width - 1))
        for y in range(legend_top, legend_top + 12):
            pixels[y][bar_left + x] = pixel
    for x in range(bar_left + bar_width + 10, bar_left + bar_width + 30):
        for y in range(legend_top, legend_top + 12):
            pixels[y][x] = OVERFLOW_COLOUR
    write_png(path, width, height, pixels)

    labels = [(margin, 20, title), (margin, legend_top + 11, "usage"), (bar_left - 4, legend_top + 28, "0%"),
              (bar_left + bar_width // 2 - 12, legend_top + 28, "50%"), (bar_left + bar_width - 18, legend_top + 28, "100%"),
              (bar_left + bar_width + 36, legend_top + 11, "over capacity"),
              (bar_left + bar_width + 160, legend_top + 11, "grey outlines: macros")]
    convert = shutil.which("convert")
    if convert is None:
        raise GridError("ImageMagick's convert is needed for the labels of the picture")
    command = [convert, path, "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    # Dates left out, so that the same grid gives the same file
    command += ["-set", "comment", f"Generated by scripts/congestion_map.py from the gcell grid of {source}",
                "-define", "png:exclude-chunks=date,time"]
    subprocess.run(command + [path], check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="dump of congestion_grid.tcl")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--png", help="heat map")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--spots", type=int, default=10, help="hot spots listed")
    parser.add_argument("--threshold", type=float, default=1.0, help="usage share on a layer above which a gcell is hot")
    options = parser.parse_args()

    try:
        grid = Grid(options.grid)
    except (OSError, GridError) as error:
        print(f"ERROR: {error}")
        return 1
    regions = Regions(grid)

    # Totals by layer
    lines = []
    for layer in grid.layers:
        capacity = sum(sum(values) for values in grid.capacity[layer].values())
        usage = sum(sum(values) for values in grid.usage[layer].values())
        over = [grid.usage[layer][row][column] - grid.capacity[layer][row][column]
                for row in range(len(grid.ys)) for column in range(len(grid.xs))
                if grid.usage[layer][row][column] > grid.capacity[layer][row][column]]
        lines.append([layer, grid.directions[layer], f"{capacity:.0f}", f"{usage:.0f}", f"{100 * usage / capacity:.1f}",
                      len(over), f"{sum(over):.0f}", f"{max(over, default=0):.0f}"])
    report = [f"Generated by scripts/congestion_map.py from {options.grid}, the gcell grid of {grid.source}", ""]
    report.append(f"Global routing grid: {len(grid.xs)} x {len(grid.ys)} gcells. Capacity counts a layer's tracks "
                  "through a gcell. Usage counts")
    report.append("the wires, the blocked tracks and the share that the layer adjustment keeps back, so a gcell "
                  "is over only")
    report.append("when the wires take more than the adjusted capacity. Over macros, layers "
                  f"{', '.join(sorted(grid.blocked)) or 'none'} are blocked and left out.")
    report.append(table(["layer", "direction", "capacity", "usage", "usage %", "gcells over", "overflow", "worst"],
                        lines))
    report.append("")

    # Regions
    sums = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0]))
    counts = defaultdict(int)
    over = defaultdict(int)
    full = defaultdict(int)
    for row in range(len(grid.ys)):
        for column in range(len(grid.xs)):
            x0, y0, x1, y1 = grid.box(column, row)
            region = regions.of((x0 + x1) / 2, (y0 + y1) / 2)
            counts[region] += 1
            heat = grid.heat(column, row)
            if heat is not None and heat >= 1.0:
                full[region] += 1
            for layer in grid.layers:
                usage = grid.usage[layer][row][column]
                capacity = grid.capacity[layer][row][column]
                if grid.ratio(layer, column, row) is None:
                    continue
                sums[region][layer][0] += usage
                sums[region][layer][1] += capacity
                if usage > capacity:
                    over[region] += 1
    lines = []
    for region in regions.names():
        if counts[region]:
            lines.append([region, counts[region]] + [share(*sums[region][layer]) for layer in grid.layers]
                         + [full[region], over[region]])
    report.append("Usage over capacity by region, summed over its gcells. A north channel lies between a seam's")
    report.append("reference bank and its warp banks, from the band's lower edge up. The pyramid row's region")
    report.append(f"holds its banks and channels with {PYRAMID_MARGIN:.0f} um around them. 'Full' counts gcells whose "
                  "fuller direction")
    report.append("is used to its capacity over all of its layers, 'over' the gcell layers beyond capacity.")
    report.append(table(["region", "gcells"] + grid.layers + ["full", "over"], lines))
    report.append("")

    # Hot spots
    hot, spots = hot_spots(grid, options.threshold)
    ranked = sorted(spots, key=lambda members: (-len(members), -max(hot[member] for member in members)))
    lines = []
    for members in ranked[:options.spots]:
        boxes = [grid.box(column, row) for column, row in members]
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        column, row = max(members, key=lambda member: hot[member])
        x0, y0, x1, y1 = grid.box(column, row)
        per_layer = [share(grid.usage[layer][row][column], grid.capacity[layer][row][column])
                     if grid.ratio(layer, column, row) is not None else "blocked" for layer in grid.layers]
        lines.append([f"({left:.1f}, {bottom:.1f}) - ({right:.1f}, {top:.1f})",
                      regions.of((x0 + x1) / 2, (y0 + y1) / 2), len(members)] + per_layer)
    report.append(f"Hot spots: gcells over {100 * options.threshold:.0f}% of a layer's capacity, within {SPOT_REACH} gcells of each other, "
                  f"the largest {options.spots} of {len(spots)}, with the usage of their worst gcell")
    report.append(table(["window um", "region", "gcells"] + grid.layers, lines))
    report.append("")

    with open(options.out, "w") as file:
        file.write("\n".join(report))
    if options.png:
        try:
            draw(grid, options.png, options.width,
                 "Global routing: usage over capacity in each gcell, fuller direction, layers free of macros", grid.source)
        except (GridError, subprocess.CalledProcessError) as error:
            print(f"ERROR: {error}")
            return 1
    print(f"congestion_map: {len(grid.xs)} x {len(grid.ys)} gcells, {len(spots)} hot spots; report in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
