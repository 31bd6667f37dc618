"""Tables of the receiver's port paths and the macro clock lead.

Reads the TSV that scripts/receiver_report.tcl writes and prints reStructuredText:
each receiver port with its setup slack at SS, hold slack at FF, the hold
and buffer cells on its path, the distance from the pin to its register and
the register's clock against the registers' mean; rx_ready; then each
macro's clock lead at SS and FF. Every line of the file must parse.
"""
import argparse
import sys


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    args = parser.parse_args()
    ports, macros, ready, block, mean = [], [], None, None, None
    section = None
    with open(args.tsv) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# port"):
                section = "ports"
            elif line.startswith("# macro"):
                section = "macros"
            elif fields[0] == "mean" and len(fields) == 3:
                mean = fields[1:]
            elif fields[0] == "rx_ready" and len(fields) == 4:
                ready = fields
            elif fields[0] == "block":
                block = fields[1:]
            elif section == "ports" and len(fields) == 10:
                ports.append(fields)
            elif section == "macros" and len(fields) == 9:
                macros.append(fields)
            else:
                sys.exit(f"receiver_table: {args.tsv}:{number}: unparsed line: {line.rstrip()}")
    if mean is None or ready is None or block is None or not ports or not macros:
        sys.exit(f"receiver_table: {args.tsv}: a section is missing")
    print(f"Registers' mean clock arrival: {mean[0]} ps at SS, {mean[1]} ps at FF.\n")
    rows = [[p[0], float(p[2]), float(p[3]), p[4], p[5], p[6], p[7], p[8], p[9]] for p in ports]
    rows.sort(key=lambda row: row[1])
    rows = [[r[0], f"{r[1]:+.1f}", f"{r[2]:+.1f}"] + r[3:] for r in rows]
    rows.append(["rx_ready", f"{float(ready[2]):+.1f}", f"{float(ready[3]):+.1f}", "-", "-", "-", "-", "-", "-"])
    print(table(["port", "setup SS", "hold FF", "hold cells", "buffers", "distance um", "clock SS",
                 "clock FF", "register"], rows))
    print()
    rows = [[m[0], m[2], m[4], m[5], m[6], m[7], m[8]] for m in macros]
    print(table(["macro", "lead SS", "lead FF", "read SS", "write SS", "hold in FF", "hold cells in"], rows))
    print()
    print(" ".join(block))


if __name__ == "__main__":
    main()
