#!/usr/bin/env python3
"""Write the cells that the ECO patch removed into the [frozen] except list of a sign-off configuration."""

import argparse
import re
import sys

BEGIN = "    # begin removed cells, written by scripts/eco_frozen_except.py from the patch report"
END = "    # end removed cells"
ROW = re.compile(r"^(\S+) (\S+)$")


def removed_cells(path):
    cells = []
    section = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("## "):
                section = line == "## cells removed"
                continue
            if not section or not line.strip():
                continue
            match = ROW.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line in the removed cells: {line}")
            cells.append(match.group(1))
    if not cells:
        raise ValueError(f"{path}: no section '## cells removed', or it is empty")
    return sorted(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the patch report (eco_patch.txt)")
    parser.add_argument("--config", required=True, help="the sign-off configuration to write")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    args = parser.parse_args()

    try:
        cells = removed_cells(args.report)
    except (OSError, ValueError) as error:
        print(f"ERROR eco_frozen_except: {error}")
        return 2
    with open(args.config) as config:
        text = config.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"ERROR eco_frozen_except: {args.config} lacks one pair of removed-cell markers")
        return 2
    head, rest = text.split(BEGIN + "\n")
    old, tail = rest.split(END + "\n")
    new = "".join(f'    "{cell}",\n' for cell in cells)
    if args.check:
        if old != new:
            print(f"ERROR eco_frozen_except: the except list of {args.config} differs from {args.report}; "
                  "run make hold-frozen-except")
            return 1
        print(f"eco_frozen_except: {len(cells)} removed cells listed in {args.config}, as the patch report gives")
        return 0
    with open(args.config, "w") as config:
        config.write(head + BEGIN + "\n" + new + END + "\n" + tail)
    print(f"eco_frozen_except: {len(cells)} removed cells written into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
