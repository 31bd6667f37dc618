#!/usr/bin/env python3
"""Hold delay cells by class, from the tables of hold_cells.tcl and hold_without_cells.tcl."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

COLUMNS = (
    "cell master area mode scene slack hold_cells chain_delay own_delay startpoint endpoint start_kind end_kind "
    "launch_clock capture_clock launch_arrival capture_arrival common_pin common_depth common_early common_late "
    "launch_stages capture_stages launch_gates capture_gates launch_net capture_net crpr hold_time start_offset "
    "data_delay required delayed_pins"
).split()
NUMBERS = {"area", "slack", "chain_delay", "own_delay", "launch_arrival", "capture_arrival", "common_early",
           "common_late", "crpr", "hold_time", "start_offset", "data_delay", "required"}
INTEGERS = {"hold_cells", "common_depth", "launch_stages", "capture_stages", "launch_gates", "capture_gates"}
MODES = ("layout", "shift")
TOTAL_LINE = re.compile(r"^# hold cells (\d+), area ([0-9.]+) um2$")
SLACK_BINS = ((None, -20), (-20, -10), (-10, -5), (-5, 0), (0, 5), (5, 10), (10, 20), (20, None))

# A unit is named by its own row once it holds this share of the functional cells.
UNIT_SHARE = 0.05

# Common points that the clock reaches sooner than this, in ps, give no measure of the early/late spread.
MIN_COMMON_ARRIVAL = 10.0


class ReportError(Exception):
    pass


def read_cells(path):
    total = None
    rows = defaultdict(dict)
    with open(path) as file:
        lines = file.read().splitlines()
    body = [line for line in lines if not line.startswith("#")]
    for line in lines:
        match = TOTAL_LINE.match(line)
        if match:
            total = (int(match.group(1)), float(match.group(2)))
    if total is None:
        raise ReportError(f"{path}: no line '# hold cells N, area A um2'")
    if not body or body[0].split("\t") != COLUMNS:
        raise ReportError(f"{path}: the column line is not the one that hold_cells.tcl writes")
    for number, line in enumerate(body[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}: row {number} has {len(fields)} fields, not {len(COLUMNS)}: {line[:80]}")
        row = dict(zip(COLUMNS, fields))
        timed = row["scene"] != "-"
        try:
            for key in NUMBERS:
                row[key] = float(row[key]) if timed or key in ("area", "chain_delay", "own_delay") else None
            for key in INTEGERS:
                row[key] = int(row[key])
        except ValueError as error:
            raise ReportError(f"{path}: row {number}: {error}") from None
        if row["mode"] not in MODES:
            raise ReportError(f"{path}: row {number}: unknown mode {row['mode']}")
        if row["mode"] in rows[row["cell"]]:
            raise ReportError(f"{path}: {row['cell']} appears twice in mode {row['mode']}")
        row["without"] = row["slack"] - row["chain_delay"] if timed else None
        rows[row["cell"]][row["mode"]] = row
    for cell, modes in rows.items():
        if set(modes) != set(MODES):
            raise ReportError(f"{path}: {cell} lacks a row for mode {', '.join(set(MODES) - set(modes))}")
    area = sum(modes["layout"]["area"] for modes in rows.values())
    if len(rows) != total[0] or abs(area - total[1]) > 0.001:
        raise ReportError(f"{path}: {len(rows)} cells of {area:.4f} um2 in the rows, "
                          f"but the layout holds {total[0]} of {total[1]:.4f} um2")
    return rows


def read_ends(path):
    slacks = {}
    with open(path) as file:
        lines = [line for line in file.read().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["endpoint", "mode", "with_cells", "without_cells"]:
        raise ReportError(f"{path}: the column line is not the one that hold_without_cells.tcl writes")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            endpoint, mode, with_cells, without_cells = fields
            slacks[endpoint, mode] = (float(with_cells), float(without_cells))
        except ValueError:
            raise ReportError(f"{path}: row {number} does not parse: {line[:80]}") from None
    return slacks


def read_stages(specs):
    first_stage = {}
    order = []
    for spec in specs:
        stage, _, path = spec.partition("=")
        if not path:
            raise ReportError(f"--stage {spec}: give STAGE=FILE")
        order.append(stage)
        with open(path) as file:
            for line in file:
                name = line.strip()
                if name and not name.startswith("#"):
                    first_stage.setdefault(name, stage)
    return order, first_stage


def unit_of(endpoint):
    unit = endpoint.split("/")[0]
    return re.sub(r"\[\d+\]", "[*]", unit)


# Classes
def classify(row):
    if row["scene"] == "-":
        return "no timed path"
    if row["start_kind"] == "macro":
        return "macro read data"
    if row["end_kind"] == "macro":
        return "macro inputs"
    if row["launch_clock"] != row["capture_clock"]:
        return "clock-domain crossings"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port registers"
    if row["end_kind"] == "SI":
        same = row["launch_net"] == row["capture_net"]
        return "scan hops, same leaf net" if same else "scan hops, other leaf nets"
    if row["end_kind"] == "SE":
        return "scan enable"
    return "functional"


def binding_row(modes):
    """The mode in which the path without its hold cells fares worst."""
    timed = [modes[mode] for mode in MODES if modes[mode]["without"] is not None]
    if not timed:
        return modes["layout"]
    return min(timed, key=lambda row: (row["without"], MODES.index(row["mode"])))


def split_functional(rows):
    functional = [row for row in rows if row["class"] == "functional"]
    counts = defaultdict(int)
    for row in functional:
        counts[unit_of(row["endpoint"])] += 1
    named = {unit for unit, count in counts.items() if count >= UNIT_SHARE * len(functional)}
    for row in functional:
        unit = unit_of(row["endpoint"])
        row["class"] = f"functional, {unit}" if unit in named else "functional, other units"


# Clock relation
def clock_terms(row):
    """Split the capture-minus-launch clock arrival into nominal skew and the early/late spread.

    The spread per ps of clock path is taken at the common point, where early
    and late arrivals differ by the derates and the early and late slews alone.
    """
    if row["common_depth"] < 0 or row["common_early"] < MIN_COMMON_ARRIVAL:
        return None
    share = (row["common_late"] - row["common_early"]) / (row["common_late"] + row["common_early"])
    launch_below = (row["launch_arrival"] - row["common_early"]) / (1 - share)
    capture_below = (row["capture_arrival"] - row["common_late"]) / (1 + share)
    difference = row["capture_arrival"] - row["launch_arrival"]
    skew = capture_below - launch_below
    spread = share * (capture_below + launch_below)
    common_left = difference + row["crpr"] - skew - spread
    uncertainty = row["required"] - row["capture_arrival"] - row["crpr"] - row["hold_time"]
    return {"difference": difference, "skew": skew, "spread": spread, "common_left": common_left,
            "uncertainty": uncertainty}


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(headers, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)), rule]
    for line in lines:
        text.append("  ".join(str(item).ljust(width) for item, width in zip(line, widths)))
    text.append(rule)
    return "\n".join(text)


def bin_label(low, high):
    if low is None:
        return f"< {high}"
    if high is None:
        return f">= {low}"
    return f"{low} to {high}"


def in_bin(value, low, high):
    return (low is None or value >= low) and (high is None or value < high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="table of hold_cells.tcl")
    parser.add_argument("--ends", help="table of hold_without_cells.tcl")
    parser.add_argument("--stage", action="append", default=[], metavar="STAGE=FILE",
                        help="hold cell names of a stage's database, in flow order")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        cells = read_cells(options.cells)
        ends = read_ends(options.ends) if options.ends else None
        stage_order, first_stage = read_stages(options.stage)
    except (OSError, ReportError) as error:
        print(f"ERROR: {error}")
        return 1

    rows = []
    for modes in cells.values():
        row = dict(binding_row(modes))
        row["class"] = classify(row)
        row["stage"] = first_stage.get(row["cell"], "later" if stage_order else "-")
        row["terms"] = clock_terms(row) if row["scene"] != "-" else None
        rows.append(row)
    split_functional(rows)

    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    classes = sorted(by_class, key=lambda name: -len(by_class[name]))
    total_count = len(rows)
    total_area = sum(row["area"] for row in rows)
    if sum(len(by_class[name]) for name in classes) != total_count or \
            abs(sum(row["area"] for name in classes for row in by_class[name]) - total_area) > 1e-6:
        print("ERROR: the classes do not add up to the total")
        return 1

    report = [f"Generated by scripts/hold_classes.py from {options.cells}" +
              (f" and {options.ends}" if options.ends else ""), ""]
    masters = defaultdict(lambda: [0, 0.0])
    for row in rows:
        masters[row["master"]][0] += 1
        masters[row["master"]][1] += row["area"]
    report.append(f"Hold cells: {total_count}, {total_area:.2f} um2")
    report.append(table(["master", "cells", "area um2"],
                        [[master, count, f"{area:.2f}"] for master, (count, area) in sorted(masters.items())]))
    report.append("")

    # Class table
    lines = []
    for name in classes:
        group = by_class[name]
        timed = [row for row in group if row["without"] is not None]
        lines.append([name, len(group), f"{sum(row['area'] for row in group):.2f}",
                      len({row["endpoint"] for row in timed}),
                      number(median(row["slack"] for row in timed)),
                      number(median(row["without"] for row in timed)),
                      sum(1 for row in timed if row["without"] >= 0),
                      sum(1 for row in timed if row["slack"] - row["own_delay"] >= 0),
                      ",".join(sorted({row["mode"] for row in group}))])
    lines.append(["total", total_count, f"{total_area:.2f}", len({row["endpoint"] for row in rows}),
                  "", "", sum(1 for row in rows if row["without"] is not None and row["without"] >= 0),
                  sum(1 for row in rows if row["without"] is not None and row["slack"] - row["own_delay"] >= 0), ""])
    report.append("Classes. Slacks in ps are medians over the cells, each on the worst min path through it, in the")
    report.append("mode where that path fares worst without its hold cells. 'Meet without' counts cells whose path")
    report.append("meets hold with every hold cell on it taken out, 'own not needed' those whose path meets hold")
    report.append("without that one cell.")
    report.append(table(["class", "cells", "area um2", "endpoints", "slack", "without cells", "meet without",
                         "own not needed", "modes"], lines))
    report.append("")

    # Clock relation
    lines = []
    for name in classes:
        group = [row for row in by_class[name] if row["terms"] is not None]
        if not group:
            continue
        terms = {key: median(row["terms"][key] for row in group) for key in group[0]["terms"]}
        gated = sum(1 for row in group if row["launch_gates"] or row["capture_gates"])
        lines.append([name, number(median(row["common_depth"] for row in group), 0), f"{100 * gated / len(group):.0f}",
                      f"{number(median(row['launch_stages'] for row in group), 0)}/"
                      f"{number(median(row['capture_stages'] for row in group), 0)}",
                      number(terms["difference"]), number(median(row["crpr"] for row in group)),
                      number(terms["skew"]), number(terms["spread"]), number(terms["common_left"]),
                      number(median(row["hold_time"] for row in group)), number(terms["uncertainty"]),
                      number(median(row["start_offset"] for row in group)),
                      number(median(row["data_delay"] - row["chain_delay"] for row in group)),
                      number(median(row["without"] for row in group))])
    report.append("Clock relation, medians in ps. Depth counts the cells from the clock port to the common point of")
    report.append("the two clock paths, stages those below it on the launching and capturing side. 'Gate below'")
    report.append("is the share of paths with a clock gate below the common point on either side. For an input")
    report.append("port the launching side is the reference pin of its budget, and clk-to-Q holds the -min input")
    report.append("delay and the port's driver. For an output port the capturing side is the reference pin, and")
    report.append("the hold column holds the margin that its -min output delay sets. The arrival difference")
    report.append("(capture late minus launch early) splits into nominal skew, the spread of early and late")
    report.append("arrivals below the common point (derates and slews) and the pessimism above it that CRPR")
    report.append("leaves. Without its cells a path meets hold when its data delay, clk-to-Q included, covers")
    report.append("the arrival difference less CRPR, the hold time and the uncertainty.")
    report.append(table(["class", "depth", "gate below %", "stages", "capture-launch", "CRPR", "skew", "spread", "common left",
                         "hold", "uncertainty", "clk-to-Q", "data without", "slack without"], lines))
    report.append("")

    # Slack without cells
    lines = []
    for name in classes:
        timed = [row["without"] for row in by_class[name] if row["without"] is not None]
        lines.append([name] + [sum(1 for value in timed if in_bin(value, low, high)) for low, high in SLACK_BINS])
    report.append("Cells by the slack of their path without hold cells, ps")
    report.append(table(["class"] + [bin_label(low, high) for low, high in SLACK_BINS], lines))
    report.append("")

    # Chains
    lengths = sorted({row["hold_cells"] for row in rows})
    lines = [[name] + [sum(1 for row in by_class[name] if row["hold_cells"] == length) for length in lengths]
             for name in classes]
    report.append("Cells by the number of hold cells on their path")
    report.append(table(["class"] + [str(length) for length in lengths], lines))
    report.append("")

    # Stages
    if stage_order:
        stages = stage_order + (["later"] if any(row["stage"] == "later" for row in rows) else [])
        lines = [[name] + [sum(1 for row in by_class[name] if row["stage"] == stage) for stage in stages]
                 for name in classes]
        report.append("Cells by the first stage database that holds them")
        report.append(table(["class"] + stages, lines))
        report.append("")

    # Removal
    if ends is not None:
        lines = []
        for name in classes:
            endpoints = {(row["endpoint"], row["mode"]) for row in by_class[name] if row["without"] is not None}
            missing = [endpoint for endpoint in endpoints if endpoint not in ends]
            if missing:
                print(f"ERROR: {options.ends} lacks the endpoint {missing[0][0]} in mode {missing[0][1]}")
                return 1
            with_cells = [ends[endpoint][0] for endpoint in endpoints]
            without_cells = [ends[endpoint][1] for endpoint in endpoints]
            if endpoints:
                lines.append([name, len(endpoints), number(median(with_cells)), number(median(without_cells)),
                              number(min(without_cells)), sum(1 for value in without_cells if value < 0)])
        report.append("Endpoints of each class with every hold cell removed, placement estimates, ps")
        report.append(table(["class", "endpoints", "slack with", "slack without", "worst without",
                             "fail without"], lines))
        report.append("")

    with open(options.out, "w") as file:
        file.write("\n".join(report))
    print(f"hold_classes: {total_count} cells, {total_area:.2f} um2 in {len(classes)} classes, "
          f"{sum(1 for row in rows if row['without'] is not None and row['without'] >= 0)} on paths that meet "
          f"hold without them; report in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
