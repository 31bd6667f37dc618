#!/usr/bin/env python3
"""Closure timing tables from the session records of closure_timing.tcl."""

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

FIELDS = {
    "session": 6, "time": 2, "mean": 4, "macro": 5, "macro_slack": 5, "clock_stage": 9,
    "port": 4, "port_path": 9, "counts": 5, "overall": 5, "class": 8, "path": 11, "stage": 7, "end": 0,
}
NUMBERS = {
    "time": (1,), "mean": (1, 2, 3), "macro": (2, 3, 4), "macro_slack": (2,), "clock_stage": (4, 5, 7, 8),
    "port": (2, 3), "port_path": (2, 4, 5, 6, 7), "counts": (0, 1, 2, 3, 4), "overall": (1, 2),
    "class": (3,), "path": (1, 2, 9, 10), "stage": (1, 2, 5, 6),
}
SECTIONS = {"macros", "receiver", "classes", "worst", "endpoints"}
MODES = ("func", "shift", "bist")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
CLASSES = ("macro", "register", "port")

# Slacks are written to 1 fs, so two searches for one path agree to that.
TOLERANCE_PS = 0.002

# The SDC's mean arrival counts the macros' clock pins in as well, which
# moves it by about 0.1 ps here, so only a larger gap stops the tables.
BUDGET_MEAN_TOLERANCE_PS = 1.0

RECEIVER_GROUPS = (("rx_valid", r"rx_valid$"), ("rx_data", r"rx_data\["), ("rx_seam", r"rx_seam\["),
                   ("rx_side", r"rx_side$"), ("rx_last", r"rx_last$"), ("rx_ready", r"rx_ready$"))

UNITS = (
    (r"u_engine/u_solver/", "solver"),
    (r"u_engine/g_lane\[(\d+)\]\.u_lane/", r"engine (lane \1)"),
    (r"u_engine/u_(\w+?)(_read|_window|_valid|_last)?/", r"engine (\1)"),
    (r"u_engine/", "engine"),
    (r"u_blend/u_output_fifo/", "FIFO"),
    (r"u_blend/", "blend"),
    (r"u_receiver/", "receiver"),
    (r"u_row_filter/", "row filter"),
    (r"u_builder/", "builder"),
    (r"g_seam\[(\d+)\]\.u_slice/", r"slice \1"),
    (r"u_(regs|apb)/", "apb/regs"),
    (r"u_bist/", "bist"),
    (r"u_(core|apb)_reset/", "reset"),
    (r"scan_", "scan"),
)
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L)$")


class RecordError(Exception):
    """Records that can't be read or that lack a section."""


class CheckError(Exception):
    """Records that were read but fail a consistency check."""


def read_session(path):
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines:
        raise RecordError(f"{path}: no records")
    records = defaultdict(list)
    for number, line in enumerate(lines, 1):
        kind, *fields = line.split("\t")
        if kind not in FIELDS:
            raise RecordError(f"{path}: record {number} has the unknown kind '{kind}'")
        if len(fields) != FIELDS[kind]:
            raise RecordError(f"{path}: record {number} ({kind}) has {len(fields)} fields, {FIELDS[kind]} expected")
        for index in NUMBERS.get(kind, ()):
            try:
                value = float(fields[index])
            except ValueError:
                raise RecordError(f"{path}: record {number} ({kind}) has '{fields[index]}' where a number belongs")
            if not math.isfinite(value):
                raise RecordError(f"{path}: record {number} ({kind}) has the value {fields[index]}")
            fields[index] = value
        records[kind].append(fields)
    if lines[0].split("\t")[0] != "session" or len(records["session"]) != 1:
        raise RecordError(f"{path}: the records do not start with their one session record")
    if lines[-1] != "end":
        raise RecordError(f"{path}: the records stop before their end record; the session did not finish")
    label, mode, corner, layout, spef, sections = records["session"][0]
    session = {"path": path, "label": label, "mode": mode, "corner": corner, "layout": layout, "spef": spef,
               "sections": set(sections.split()), "records": records}
    unknown = session["sections"] - SECTIONS
    if unknown or not session["sections"]:
        raise RecordError(f"{path}: sections '{sections}' are not a list of {sorted(SECTIONS)}")
    check_sections(session)
    return session


def require(session, kind, at_least=1):
    found = len(session["records"][kind])
    if found < at_least:
        raise RecordError(f"{session['path']}: {found} {kind} records, at least {at_least} expected")
    return session["records"][kind]


def check_sections(session):
    records = session["records"]
    sections = session["sections"]
    if "macros" in sections:
        for clock, own, count, budget_mean in require(session, "mean"):
            if abs(own - budget_mean) > BUDGET_MEAN_TOLERANCE_PS:
                raise CheckError(f"{session['path']}: the mean arrival of {clock}, {own:.2f} ps, differs from the "
                                 f"{budget_mean:.2f} ps that the port budgets count from")
        macros = [fields[0] for fields in require(session, "macro")]
        for name in macros:
            checks = sorted(fields[1] for fields in records["macro_slack"] if fields[0] == name)
            if checks != ["hold_in", "setup_in", "setup_out"]:
                raise RecordError(f"{session['path']}: macro {name} has the slacks {checks}")
            stages = [fields for fields in records["clock_stage"] if fields[0] == name]
            if not stages or stages[-1][3] != "port":
                raise RecordError(f"{session['path']}: the clock path of {name} does not reach the clock port")
    if "receiver" in sections:
        for fields in require(session, "port"):
            checks = sorted(path[1] for path in records["port_path"] if path[0] == fields[0])
            if checks != ["hold", "setup"]:
                raise RecordError(f"{session['path']}: port {fields[0]} has the paths {checks}")
    if "classes" in sections:
        require(session, "counts")
        for check in CHECKS:
            if len([fields for fields in records["overall"] if fields[0] == check]) != 1:
                raise RecordError(f"{session['path']}: no overall {check} slack")
            for kind in CLASSES:
                if not [fields for fields in records["class"] if fields[0] == check and fields[1] == kind]:
                    raise RecordError(f"{session['path']}: no {kind} class for {check}")
        check_split(session)
    for tag, section in (("worst", "worst"), ("same", "endpoints"), ("own", "endpoints")):
        if section in sections:
            paths = [fields for fields in records["path"] if fields[0] == tag]
            if not paths:
                raise RecordError(f"{session['path']}: no {tag} paths")
            for fields in paths:
                if not [stage for stage in records["stage"] if stage[0] == tag and stage[1] == fields[1]]:
                    raise RecordError(f"{session['path']}: {tag} path {int(fields[1])} has no stages")


def check_split(session):
    """Each class's worst path is of that class, and together they hold the design's worst."""
    records = session["records"]
    for fields in records["class"]:
        check, kind, search, slack, start, end, start_kind, end_kind = fields
        kinds = {start_kind, end_kind}
        found = "macro" if "macro" in kinds else "port" if "port" in kinds else "register"
        if found != kind:
            raise CheckError(f"{session['path']}: the {check} search '{search}' for {kind} paths found "
                             f"{start} to {end}, a {found} path")
    for check, slack, wns, start, end in records["overall"]:
        if abs(slack - wns) > TOLERANCE_PS:
            raise CheckError(f"{session['path']}: worst {check} slack {wns} differs from the worst path's {slack}")
        worst = min(fields[3] for fields in records["class"] if fields[0] == check)
        if abs(worst - slack) > TOLERANCE_PS:
            raise CheckError(f"{session['path']}: path classes miss the worst {check} path: {start} to {end} has "
                             f"{slack:+.3f} ps, the worst class {worst:+.3f} ps")


# Names and formats

def unit(pin):
    for pattern, name in UNITS:
        match = re.match(pattern, pin)
        if match:
            return match.expand(name).replace("_", " ")
    return "port" if "/" not in pin else "top"


def threshold(master):
    match = THRESHOLD.search(master)
    return match.group(1) if match else "-"


def short_master(master):
    return THRESHOLD.sub("", master)


def ps(value):
    return f"{value:+.1f}"


def um(value):
    return f"{value:.1f}"


def table(headers, rows, right=None):
    right = right or set()
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]

    def line(row):
        text = [cell.rjust(widths[index]) if index in right else cell.ljust(widths[index])
                for index, cell in enumerate(row)]
        return "  ".join(text).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(headers), rule] + [line(row) for row in cells[1:]]) + "\n"


def header(script_inputs):
    return ("# generated by scripts/closure_tables.py from the records of scripts/closure_timing.tcl; "
            "do not edit\n" + script_inputs + "\n")


# Reports

def macro_report(slow, fast):
    names = [fields[0] for fields in slow["records"]["macro"]]
    if sorted(names) != sorted(fields[0] for fields in fast["records"]["macro"]):
        raise CheckError(f"{fast['path']}: the macros differ from those of {slow['path']}")
    arrivals = {corner: {fields[0]: fields[2] for fields in session["records"]["macro"]}
                for corner, session in (("SS", slow), ("FF", fast))}
    means = {corner: session["records"]["mean"][0] for corner, session in (("SS", slow), ("FF", fast))}
    slacks = {(session["corner"], fields[0], fields[1]): fields[2]
              for session in (slow, fast) for fields in session["records"]["macro_slack"]}
    stages = defaultdict(list)
    for fields in slow["records"]["clock_stage"]:
        stages[fields[0]].append(fields)
    fast_arrivals = {(fields[0], fields[2]): fields[8] for fields in fast["records"]["clock_stage"]}

    rows = []
    leads = {"SS": [], "FF": []}
    for name in names:
        path = stages[name]
        feed = path[1]
        buffer = path[0]
        for corner in CORNERS:
            leads[corner].append(means[corner][1] - arrivals[corner][name])
        rows.append([
            name,
            um(arrivals["SS"][name]), ps(leads["SS"][-1]), um(arrivals["FF"][name]), ps(leads["FF"][-1]),
            ps(slacks[("SS", name, "setup_in")]), ps(slacks[("SS", name, "setup_out")]),
            ps(slacks[("FF", name, "hold_in")]),
            len(path) - 2, feed[6], um(feed[7]), um(abs(feed[4] - buffer[4]) + abs(feed[5] - buffer[5])),
            um(buffer[7]),
        ])

    text = header(f"Layout {slow['layout']}, parasitics {slow['spef']}, mode func.")
    text += (f"\nMacro clock arrival, midway between early and late, against the mean of "
             f"{int(means['SS'][2]):,} rising-edge registers of clk: {means['SS'][1]:.1f} ps at SS and "
             f"{means['FF'][1]:.1f} ps at FF. A positive lead is a macro clocked before that mean. Setup "
             f"slacks are at SS and hold slacks at FF, all in ps. They rest on the macros' typical views, "
             f"derated 10%, so they are estimates. Tree buffers are those between the clk port and the "
             f"macro's own buffer, the feed net is the tree net that drives that buffer (its whole length), "
             f"the feed distance runs from the feed net's driver to the buffer, and the branch is the wire "
             f"from the buffer to the macro pin.\n\n")
    text += table(["macro", "SS arrival", "SS lead", "FF arrival", "FF lead", "setup in", "setup out",
                   "hold in", "tree buffers", "feed net", "feed wire um", "feed distance um", "branch um"],
                  rows, right=set(range(1, 9)) | {10, 11, 12})

    summary = []
    for corner in CORNERS:
        values = leads[corner]
        summary.append([corner, um(means[corner][1]), ps(min(values)), ps(max(values)),
                        ps(sum(values) / len(values)), um(max(values) - min(values))])
    text += "\nLead of the macro clock pins, in ps\n\n"
    text += table(["corner", "register mean", "lead min", "lead max", "lead mean", "spread"], summary,
                  right={1, 2, 3, 4, 5})

    order = sorted(names, key=lambda name: arrivals["SS"][name])
    for name, what in ((order[0], "earliest"), (order[-1], "latest")):
        text += f"\nClock path of the {what} macro at SS, {name}, from the pin back to the port\n\n"
        rows = [[int(fields[1]), fields[2], short_master(fields[3]), um(fields[4]), um(fields[5]), fields[6],
                 um(fields[7]), um(fields[8]), um(fast_arrivals[(name, fields[2])])]
                for fields in stages[name]]
        text += table(["level", "driver", "cell", "x um", "y um", "output net", "wire um", "SS arrival",
                       "FF arrival"], rows, right={0, 3, 4, 6, 7, 8})
    return text


def receiver_report(slow, fast):
    sessions = {"SS": slow, "FF": fast}
    ports = [fields for fields in slow["records"]["port"]]
    if sorted(fields[0] for fields in ports) != sorted(fields[0] for fields in fast["records"]["port"]):
        raise CheckError(f"{fast['path']}: the receiver ports differ from those of {slow['path']}")
    paths = {(corner, fields[0], fields[1]): fields
             for corner, session in sessions.items() for fields in session["records"]["port_path"]}
    rows = []
    notes = []
    groups = defaultdict(list)
    for name, direction, port_x, port_y in ports:
        first = paths[("SS", name, "setup")]
        registers = sorted({paths[(corner, name, check)][3] for corner in CORNERS for check in CHECKS})
        if len(registers) > 1:
            notes.append(f"{name}: the worst paths end at {', '.join(registers)}")
        delays = sum(1 for master in first[8].split(",") if master.startswith("HB"))
        slacks = [paths[(corner, name, check)][2] for check in CHECKS for corner in CORNERS]
        rows.append([name, direction, *(ps(value) for value in slacks), first[3], um(first[4]), um(first[5]),
                     um(first[6]), len([master for master in first[8].split(",") if master]), delays])
        group = next(label for label, pattern in RECEIVER_GROUPS if re.match(pattern, name))
        groups[group].append((name, slacks, first[6]))
    if set(groups) != {label for label, _ in RECEIVER_GROUPS}:
        missing = sorted({label for label, _ in RECEIVER_GROUPS} - set(groups))
        raise RecordError(f"{slow['path']}: no receiver port of {', '.join(missing)}")

    text = header(f"Layout {slow['layout']}, parasitics {slow['spef']}, mode func.")
    text += ("\nReceiver ports and their first register: the register that each input reaches, and the one "
             "that launches rx_ready. Slacks are in ps. The distance is Manhattan, from the pin to the "
             "register's centre, and the cells are those between the pin and the register on the worst "
             "setup path at SS, of which the delay cells are counted apart.\n\n")
    text += table(["port", "dir", "setup SS", "setup FF", "hold SS", "hold FF", "register", "x um", "y um",
                   "distance um", "cells", "delay cells"], rows, right={2, 3, 4, 5, 7, 8, 9, 10, 11})

    summary = []
    for label, _ in RECEIVER_GROUPS:
        members = groups[label]
        row = [label, len(members)]
        for index in range(4):
            name, slacks, _ = min(members, key=lambda member: member[1][index])
            row.append(f"{ps(slacks[index])} {name}" if len(members) > 1 else ps(slacks[index]))
        row.append(um(max(member[2] for member in members)))
        summary.append(row)
    text += "\nWorst of each group, in ps\n\n"
    text += table(["group", "ports", "setup SS", "setup FF", "hold SS", "hold FF", "farthest um"], summary,
                  right={1, 6})
    if notes:
        text += "\nPorts whose worst paths end at more than one register:\n" + "".join(f"- {note}\n" for note in notes)
    return text


def classes_report(sessions):
    rows = []
    paths = []
    for mode in MODES:
        for corner in CORNERS:
            session = sessions[mode, corner]
            row = [mode, corner]
            for check in CHECKS:
                found = [fields for fields in session["records"]["class"] if fields[0] == check]
                for kind in CLASSES:
                    worst = min((fields for fields in found if fields[1] == kind), key=lambda fields: fields[3])
                    row.append(ps(worst[3]))
                    paths.append([mode, corner, check, kind, ps(worst[3]), worst[4], worst[5]])
                overall = next(fields for fields in session["records"]["overall"] if fields[0] == check)
                row.append(ps(overall[1]))
            rows.append(row)
    first = sessions["func", "SS"]
    counts = first["records"]["counts"][0]
    text = header(f"Layout {first['layout']}, parasitics {first['spef']}.")
    text += (f"\nWorst slack, in ps, of macro paths (those that start or end at one of the {int(counts[0])} "
             f"macros, {int(counts[1]):,} input pins), of paths between the {int(counts[2]):,} registers, "
             f"latches and clock gates, and of port paths ({int(counts[3])} inputs without the clocks, "
             f"{int(counts[4])} outputs), with the design's worst beside them. Every row was checked: each "
             f"class's worst path is of that class, and the design's worst equals the worst class. The macro "
             f"figures rest on typical views derated 10%, so they are estimates.\n\n")
    text += table(["mode", "corner", "setup macro", "setup register", "setup port", "setup worst",
                   "hold macro", "hold register", "hold port", "hold worst"], rows, right=set(range(2, 10)))
    text += "\nWorst path of each class\n\n"
    text += table(["mode", "corner", "check", "class", "slack", "start", "end"], paths, right={4})
    return text


def path_cells(session, tag, rank):
    return [fields for fields in session["records"]["stage"] if fields[0] == tag and fields[1] == rank]


def cell_summary(stages):
    counts = Counter(f"{short_master(fields[4])} {threshold(fields[4])}" for fields in stages)
    return ", ".join(f"{name} x{count}" for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def worst_report(after, before):
    worst = sorted(after["records"]["path"], key=lambda fields: fields[1])
    same = {}
    own = []
    if before:
        same = {fields[1]: fields for fields in before["records"]["path"] if fields[0] == "same"}
        own = sorted((fields for fields in before["records"]["path"] if fields[0] == "own"),
                     key=lambda fields: fields[1])
        for fields in worst:
            if fields[1] not in same or same[fields[1]][4] != fields[4]:
                raise CheckError(f"{before['path']}: no path to {fields[4]}, endpoint {int(fields[1])} of "
                                 f"{after['path']}")

    def sl_count(session, tag, rank):
        stages = path_cells(session, tag, rank)
        return f"{sum(1 for fields in stages if threshold(fields[4]) == 'SL')}/{len(stages)}"

    text = header(f"After: layout {after['layout']}, parasitics {after['spef']}."
                  + (f"\nBefore: layout {before['layout']}, parasitics {before['spef']}." if before else
                     "\nNo earlier layout was given, so the before columns are empty."))
    text += ("\nThe ten worst setup endpoints in func mode at SS, and the worst path to each of the same "
             "endpoints in the earlier layout. Slacks are in ps. Depth counts the cells between the start "
             "and end registers (a full adder whose sum follows its own carry counts once), the wire is the "
             "routed length of all the path's nets with their branches, and SL counts the SLVT cells among "
             "them.\n\n")
    rows = []
    for fields in worst:
        rank = fields[1]
        old = same.get(rank)
        rows.append([int(rank), fields[4], f"{unit(fields[3])} -> {unit(fields[4])}", ps(fields[2]),
                     ps(old[2]) if old else "-", ps(fields[2] - old[2]) if old else "-",
                     int(fields[9]), int(old[9]) if old else "-", um(fields[10]), um(old[10]) if old else "-",
                     sl_count(after, "worst", rank), sl_count(before, "same", rank) if old else "-"])
    text += table(["rank", "endpoint", "units", "slack", "before", "change", "depth", "before", "wire um",
                   "before", "SL", "before"], rows, right={0, 3, 4, 5, 6, 7, 8, 9, 10, 11})

    text += "\nStartpoints\n\n"
    rows = [[int(fields[1]), fields[3], same[fields[1]][3] if fields[1] in same else "-"] for fields in worst]
    text += table(["rank", "start", "start before"], rows, right={0})

    text += "\nCells of each path, by size and threshold (L is LVT, SL is SLVT)\n\n"
    rows = []
    for fields in worst:
        rank = fields[1]
        rows.append([int(rank), "after", cell_summary(path_cells(after, "worst", rank))])
        if rank in same:
            rows.append(["", "before", cell_summary(path_cells(before, "same", rank))])
    text += table(["rank", "layout", "cells"], rows, right={0})

    for session, tag, label in ((after, "worst", "after"), (before, "same", "before")):
        if session is None:
            continue
        path = next(fields for fields in session["records"]["path"] if fields[0] == tag and fields[1] == 1)
        stages = path_cells(session, tag, 1)
        text += (f"\nWorst path to {path[4]}, {label}: from {path[3]}, slack {ps(path[2])} ps, "
                 f"{int(path[9])} cells with {sum(stage[5] for stage in stages):.1f} ps, {um(path[10])} um of wire\n\n")
        rows = [[int(stage[2]), stage[3], short_master(stage[4]), threshold(stage[4]), f"{stage[5]:.1f}",
                 um(stage[6])] for stage in stages]
        text += table(["stage", "instance", "cell", "Vt", "delay ps", "wire um"], rows, right={0, 4, 5})

    if own:
        text += "\nThe earlier layout's own ten worst setup endpoints, func mode at SS\n\n"
        rows = [[int(fields[1]), fields[4], f"{unit(fields[3])} -> {unit(fields[4])}", ps(fields[2]),
                 fields[3], int(fields[9]), um(fields[10])] for fields in own]
        text += table(["rank", "endpoint", "units", "slack", "start", "depth", "wire um"], rows,
                      right={0, 3, 5, 6})
    return text


def crosscheck_report(sessions, alternative, figures, source):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise RecordError(f"{source}: no figure {key}")
                reference = figures[key] * 1000.0
                ours = next(fields[1] for fields in sessions[mode, corner]["records"]["overall"] if fields[0] == check)
                row = [mode, corner, check, f"{reference:+.3f}", f"{ours:+.3f}", f"{ours - reference:+.3f}"]
                if alternative:
                    other = next(fields[1] for fields in alternative[mode, corner]["records"]["overall"]
                                 if fields[0] == check)
                    row += [f"{other:+.3f}", f"{other - reference:+.3f}"]
                rows.append(row)
    first = sessions["func", "SS"]
    text = header(f"Layout {first['layout']}; sign-off figures from {source}.")
    headers = ["mode", "corner", "check", "sign-off", "flow SPEF", "change"]
    if alternative:
        alt = alternative["func", "SS"]
        text += (f"\nWorst slack, in ps, as sign-off recorded it and as measured here, once with the flow's "
                 f"parasitics ({first['spef']}) and once with those that sign-off extracted "
                 f"({alt['spef']} and its FF twin).\n\n")
        headers += ["sign-off SPEF", "change"]
    else:
        text += f"\nWorst slack, in ps, as sign-off recorded it and as measured here with {first['spef']}.\n\n"
    text += table(headers, rows, right=set(range(3, len(headers))))
    return text


def sessions_report(all_sessions):
    rows = []
    order = ("after", "before", "signoff_spef")
    for session in sorted(all_sessions, key=lambda item: (order.index(item["label"]) if item["label"] in order else 9,
                                                          MODES.index(item["mode"]), CORNERS.index(item["corner"]))):
        times = {fields[0]: fields[1] for fields in session["records"]["time"]}
        for part in ("load", "total"):
            if part not in times:
                raise RecordError(f"{session['path']}: no {part} time")
        sections = " ".join(sorted(session["sections"]))
        rows.append([session["label"], session["mode"], session["corner"], sections, f"{times['load']:.1f}",
                     f"{times['total']:.1f}"])
    total = sum(float(row[5]) for row in rows)
    text = header("Sessions, each one mode and one corner, with the load of the layout, libraries, parasitics "
                  "and constraints and the whole session, in seconds.")
    text += "\n" + table(["layout", "mode", "corner", "sections", "load s", "total s"], rows, right={4, 5})
    text += f"\n{len(rows)} sessions, {total:.0f} s in all.\n"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--records", required=True, help="folder of the sessions' .tsv records")
    parser.add_argument("--out", help="folder for the reports; without it the records are only checked")
    parser.add_argument("--signoff", help="sign-off report.json to compare the worst slacks with")
    options = parser.parse_args()

    try:
        files = sorted(glob.glob(os.path.join(options.records, "*.tsv")))
        if not files:
            raise RecordError(f"{options.records}: no records")
        found = [read_session(path) for path in files]
        if options.out is None:
            print(f"closure_tables: {len(found)} sessions read and checked")
            return 0

        sessions = defaultdict(dict)
        for session in found:
            key = (session["mode"], session["corner"])
            if key in sessions[session["label"]]:
                raise RecordError(f"{session['path']}: a second {session['label']} session of {key}")
            sessions[session["label"]][key] = session
        after = sessions.get("after", {})
        for mode in MODES:
            for corner in CORNERS:
                if "classes" not in after.get((mode, corner), {"sections": ()})["sections"]:
                    raise RecordError(f"{options.records}: no path classes of {mode} at {corner}")
        for corner, sections in (("SS", {"macros", "receiver", "worst"}), ("FF", {"macros", "receiver"})):
            missing = sections - after["func", corner]["sections"]
            if missing:
                raise RecordError(f"{options.records}: func at {corner} lacks {', '.join(sorted(missing))}")
        before = sessions.get("before", {}).get(("func", "SS"))
        if before is not None and "endpoints" not in before["sections"]:
            raise RecordError(f"{before['path']}: the earlier layout's session has no endpoints")
        alternative = sessions.get("signoff_spef")
        if alternative is not None:
            for mode in MODES:
                for corner in CORNERS:
                    if (mode, corner) not in alternative:
                        raise RecordError(f"{options.records}: no session of {mode} at {corner} with sign-off's SPEF")

        reports = {
            "macro_clock.txt": macro_report(after["func", "SS"], after["func", "FF"]),
            "receiver.txt": receiver_report(after["func", "SS"], after["func", "FF"]),
            "path_classes.txt": classes_report(after),
            "worst_paths.txt": worst_report(after["func", "SS"], before),
            "sessions.txt": sessions_report(found),
        }
        if options.signoff:
            with open(options.signoff) as stream:
                figures = json.load(stream).get("figures", {})
            reports["crosscheck.txt"] = crosscheck_report(after, alternative, figures, options.signoff)
    except RecordError as error:
        print(f"ERROR: {error}")
        return 2
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    os.makedirs(options.out, exist_ok=True)
    for name, text in reports.items():
        with open(os.path.join(options.out, name), "w") as stream:
            stream.write(text)
    print(f"closure_tables: {len(found)} sessions, reports {', '.join(sorted(reports))} in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
