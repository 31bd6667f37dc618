"""Setup endpoints of a placed block grouped by unit and limiting cause.

Reads the TSV of scripts/endpoint_table.tcl and prints an RST table: for each
unit and register group, the endpoints that fail (slack under 0) and those
under +100 ps, the worst slack, the logic depth of the worst path, and what
limits it. Then the worst path of each watched class.

    python scripts/endpoint_table.py ENDPOINTS.tsv

Causes, in this order: port (a path from or to a pin), macro (from or to a
macro pin), clock gate enable (to an ICG's ENA), fan-out (a net with more than
32 loads on the path), wire (wires take over 30% of the path), else depth.
"""
import re
import sys
from collections import defaultdict


def strip_bits(name):
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"\$_.*", "", name)


def unit_of(pin):
    if pin.startswith("port:"):
        return "ports"
    path = strip_bits(pin.split("@")[0])
    parts = path.split("/")
    if parts[0] == "u_engine" and len(parts) > 2:
        return "u_engine/" + parts[1]
    if len(parts) > 2:
        return parts[0] + "/" + parts[1]
    return parts[0]


def group_of(pin):
    if pin.startswith("port:"):
        return strip_bits(pin)
    path = strip_bits(pin.split("@")[0])
    parts = path.split("/")
    # the register's name, or the instance's where the pin is a cell's
    if len(parts) >= 2 and re.match(r"u_(icg|macro)$", parts[-2]):
        return parts[-2] + "/" + parts[-1]
    return parts[-2] if len(parts) >= 2 and parts[-1] in ("D", "ENA") else parts[-1]


def cause_of(end, start, cells, fanout, wire, data):
    if end.startswith("port:") or start.startswith("port:"):
        return "port"
    if "@fakeram" in end or "@fakeram" in start:
        return "macro"
    if "/ENA@ICG" in end:
        return "clock gate enable"
    if fanout > 32:
        return "fan-out (%d)" % fanout
    if data > 0 and wire / data > 0.30:
        return "wire (%.0f%%)" % (100 * wire / data)
    return "depth"


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: endpoint_table.py ENDPOINTS.tsv")
    rows = []
    watches = []
    with open(argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0].startswith("watch:"):
                if len(fields) != 5:
                    sys.exit("endpoint_table: line %d not read: %s" % (number, line))
                watches.append(fields)
                continue
            if len(fields) != 8:
                sys.exit("endpoint_table: line %d not read: %s" % (number, line))
            end, start = fields[0], fields[1]
            slack, cells, fanout = float(fields[2]), int(fields[3]), int(fields[4])
            wire, data = float(fields[5]), float(fields[6])
            rows.append((end, start, slack, cells, fanout, wire, data))
    if not rows:
        sys.exit("endpoint_table: no endpoints in %s" % argv[1])
    if not watches:
        sys.exit("endpoint_table: no watched classes in %s" % argv[1])

    groups = defaultdict(list)
    for row in rows:
        end, start = row[0], row[1]
        key = (unit_of(end), group_of(end), group_of(start) if unit_of(start) == unit_of(end) else unit_of(start) + "/" + group_of(start))
        groups[key].append(row)
    table = []
    for (unit, group, source), members in groups.items():
        worst = min(members, key=lambda r: r[2])
        failing = sum(1 for r in members if r[2] < 0)
        table.append((worst[2], unit, group, source, failing, len(members), worst[3],
                      cause_of(worst[0], worst[1], worst[3], worst[4], worst[5], worst[6])))
    table.sort()
    failing_total = sum(1 for r in rows if r[2] < 0)
    print("%d endpoints fail and %d lie under +100 ps, in %d groups. Worst %.1f ps."
          % (failing_total, len(rows), len(table), table[0][0]))
    print()
    headers = ("unit", "endpoint group", "from", "fail", "< +100", "worst ps", "depth", "limited by")
    body = [(u, g, s, str(f), str(n), "%.1f" % w, str(d), c) for (w, u, g, s, f, n, d, c) in table]
    widths = [max(len(h), *(len(r[i]) for r in body)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip())
    print(rule)
    for r in body:
        print("  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip())
    print(rule)
    print()
    headers = ("class", "endpoint", "from", "slack ps", "depth")
    body = [(w[0][6:], w[1].split("@")[0], w[2].split("@")[0], w[3], w[4]) for w in watches]
    widths = [max(len(h), *(len(r[i]) for r in body)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip())
    print(rule)
    for r in body:
        print("  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv)
