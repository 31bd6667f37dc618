#!/usr/bin/env python3
"""Clock-pin power of the SRAM macros and their enabled share, from a sign-off power run."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of a sign-off run with its power check")
args = parser.parse_args()

# Activity of each macro's chip enable: toggle rate and the share of time high
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(f"{args.run}/activity/activity.tcl") as source:
    for line in source:
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.strip())
        if not match:
            sys.exit(f"macro_clock_power: unparsed activity line: {line.strip()}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))

# Per-instance power; a macro's internal power is almost all its clock pin
macros = []
with open(f"{args.run}/power/instances.tsv") as source:
    for row in csv.DictReader(source, delimiter="\t"):
        if row["cell"].startswith("fakeram_"):
            macros.append(row)
if len(macros) != 20:
    sys.exit(f"macro_clock_power: {len(macros)} macros in instances.tsv, where 20 were expected")

clock_total = 0.0
gated_total = 0.0
print(f"{'macro':40s} {'clock pin mW':>12s} {'enabled':>8s} {'gated mW':>9s}")
for row in macros:
    name = row["instance"].replace("/", ".")
    key = f"{name}.ce_in"
    if key not in activity:
        sys.exit(f"macro_clock_power: no activity for {key}")
    share = activity[key][1]
    clock_mw = float(row["internal_w"]) * 1e3
    clock_total += clock_mw
    gated_total += clock_mw * share
    print(f"{row['instance']:40s} {clock_mw:12.3f} {share:8.1%} {clock_mw * share:9.3f}")
print(f"{'all 20':40s} {clock_total:12.2f} {gated_total / clock_total:8.1%} {gated_total:9.2f}")
print(f"saving {clock_total - gated_total:.2f} mW")
