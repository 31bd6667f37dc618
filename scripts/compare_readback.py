#!/usr/bin/env python3
"""Compare the read-back slacks and constraints of the plain SDCs with sign-off's."""

import argparse
import json
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_result(path):
    values = {}
    if not path.is_file():
        raise Unreadable(f"{path}: no result, so the read-back session did not finish")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in ("setup_ns", "hold_ns"):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        try:
            values[words[0]] = float(words[1])
        except ValueError:
            raise Unreadable(f"{path}:{number}: '{words[1]}' is no number")
    for key in ("setup_ns", "hold_ns"):
        if key not in values:
            raise Unreadable(f"{path}: no {key}")
    return values


def read_records(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no constraint records")
    return set(path.read_text().splitlines())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json")
    parser.add_argument("--results", type=Path, required=True, help="folder of MODE_CORNER.txt and .rec")
    parser.add_argument("--source-records", type=Path, required=True, help="folder of MODE.source.rec")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    args = parser.parse_args()

    try:
        figures = json.loads(args.report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"compare_readback: can't read the figures of {args.report}: {error}")
        return 2

    failures = []
    rows = []
    try:
        # Constraints
        for mode in args.modes:
            source = read_records(args.source_records / f"{mode}.source.rec")
            for corner in args.corners:
                plain = read_records(args.results / f"{mode}_{corner}.rec")
                missing = sorted(source - plain)
                extra = sorted(plain - source)
                state = "equal" if not missing and not extra else f"{len(missing)} missing, {len(extra)} extra"
                print(f"constraints {mode} {corner}: {len(source)} set by the source SDC, {len(plain)} read back, {state}")
                for line in missing[:10]:
                    print(f"  only in the source SDC: {line}")
                for line in extra[:10]:
                    print(f"  only in the plain SDC:  {line}")
                if missing or extra:
                    failures.append(f"the plain {mode} SDC read at {corner} sets other constraints than the source")

        # Slacks
        for mode in args.modes:
            for corner in args.corners:
                result = read_result(args.results / f"{mode}_{corner}.txt")
                cells = []
                for check in ("setup", "hold"):
                    name = f"{check}_slack_{mode}_{corner}_ns"
                    if not isinstance(figures.get(name), (int, float)):
                        failures.append(f"{args.report} has no figure {name}")
                        cells += [f"{result[check + '_ns'] * 1e3:9.2f}", "missing", "-"]
                        continue
                    readback = result[check + "_ns"] * 1e3
                    signoff = figures[name] * 1e3
                    difference = readback - signoff
                    if abs(difference) > args.tolerance_ps:
                        failures.append(f"{check} {mode} {corner} differs by {difference:+.2f} ps")
                    cells += [f"{readback:9.2f}", f"{signoff:8.2f}", f"{difference:+6.2f}"]
                rows.append([mode, corner] + cells)
    except Unreadable as error:
        print(f"compare_readback: {error}")
        return 2

    print()
    print("mode   corner  setup (ps): readback  sign-off    diff  hold (ps): readback  sign-off    diff")
    for row in rows:
        mode, corner, *cells = row
        print(f"{mode:6} {corner:6}  {cells[0]:>20}  {cells[1]:>8}  {cells[2]:>6}  "
              f"{cells[3]:>19}  {cells[4]:>8}  {cells[5]:>6}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"compare_readback: {len(rows)} of {len(rows)} within {args.tolerance_ps:g} ps of sign-off, "
          f"constraints equal in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
