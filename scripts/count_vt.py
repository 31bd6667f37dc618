#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate-level netlist."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_test_logic import Design, NetlistError, read_modules  # noqa: E402

THRESHOLD_CLASS = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Physical-only cells carry no logic, and their number follows the area rather than the design.
EXCLUDED = (("fill", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL")), ("decap", re.compile(r"^DECAP")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, if the netlist holds several")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent (default 25)")
    options = parser.parse_args()

    try:
        design = Design(read_modules(options.netlist), options.top)
    except NetlistError as error:
        print(f"ERROR: {options.netlist}: {error}")
        return 2

    counted = Counter()
    excluded = Counter()
    uncounted = Counter()
    for cell in design.cells:
        kind = next((name for name, pattern in EXCLUDED if pattern.match(cell.type)), None)
        if kind:
            excluded[kind] += 1
            continue
        match = THRESHOLD_CLASS.search(cell.type)
        if match:
            counted[THRESHOLD_NAMES[match.group(1)]] += 1
        else:
            uncounted[cell.type] += 1

    total = sum(counted.values())
    if total == 0:
        print(f"ERROR: {options.netlist}: no standard cell found")
        return 2

    print(f"{'class':<6}  {'cells':>7}  {'share':>6}")
    for name in ("SLVT", "LVT", "RVT", "SRAM"):
        if counted[name] or name != "SRAM":
            print(f"{name:<6}  {counted[name]:>7}  {100.0 * counted[name] / total:>5.1f}%")
    print(f"{'total':<6}  {total:>7}")
    print("excluded: " + ", ".join(f"{excluded[name]} {name}" for name, _ in EXCLUDED))
    if uncounted:
        print("not counted: " + ", ".join(f"{count} {cell_type}" for cell_type, count in sorted(uncounted.items())))

    share = 100.0 * counted["SLVT"] / total
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"SLVT share {share:.1f}% against at most {options.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
