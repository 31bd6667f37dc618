#!/usr/bin/env python3
"""Routed wire length by layer and via count by cut layer in a DEF, signal and clock nets apart."""

import argparse
import sys
from collections import defaultdict

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SUPPLY_USES = {"POWER", "GROUND"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


class DefError(Exception):
    pass


def block_end(tokens, start, name):
    """Position of the END that closes a block of the given name."""
    position = start
    while True:
        position = tokens.index("END", position)
        if tokens[position + 1] == name:
            return position
        position += 1


def read_tech(path):
    """Layer order and types, and the layers of each fixed via, from the technology LEF."""
    layers = []
    types = {}
    vias = {}
    with open(path) as file:
        tokens = [token for line in file for token in line.split("#")[0].split()]
    position = 0
    try:
        while position < len(tokens):
            keyword = tokens[position]
            if keyword in NAMED_BLOCKS:
                name = tokens[position + 1]
                end = block_end(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if keyword == "LAYER" and "TYPE" in body:
                    layers.append(name)
                    types[name] = body[body.index("TYPE") + 1].rstrip(";")
                elif keyword == "VIA":
                    vias[name] = [body[index + 1] for index, word in enumerate(body) if word == "LAYER"]
                position = end + 2
            elif keyword in PLAIN_BLOCKS:
                position = block_end(tokens, position + 1, keyword) + 2
            elif keyword == "END":
                position += 2
            else:
                position = tokens.index(";", position) + 1
    except (ValueError, IndexError):
        raise DefError(f"{path}: a block or statement near token {position} has no end") from None
    if not layers or not vias:
        raise DefError(f"{path}: no layers or vias found; is it a technology LEF?")
    return layers, types, vias


def statements(tokens, start, end):
    """Statements of a DEF section between two token positions, each from '-' to ';'."""
    current = None
    for position in range(start, end):
        token = tokens[position]
        if current is None:
            if token == "-":
                current = []
            continue
        if token == ";":
            yield current
            current = None
        else:
            current.append(token)
    if current is not None:
        raise DefError("a statement at the end of a section has no ';'")


def section(tokens, name):
    try:
        start = tokens.index(name)
        end = tokens.index("END", start)
        while tokens[end + 1] != name:
            end = tokens.index("END", end + 1)
    except (ValueError, IndexError):
        raise DefError(f"no {name} section") from None
    return start + 1, end


def def_vias(tokens, vias):
    start, end = section(tokens, "VIAS")
    for statement in statements(tokens, start, end):
        name = statement[0]
        layers = []
        for position, word in enumerate(statement):
            if word == "LAYERS":
                layers += statement[position + 1:position + 4]
            elif word == "RECT" and statement[position - 1] == "+":
                if statement[position + 1] not in layers:
                    layers.append(statement[position + 1])
        if not layers:
            raise DefError(f"via {name} names no layers")
        vias[name] = layers


class Totals:
    def __init__(self):
        self.length = defaultdict(lambda: defaultdict(int))
        self.vias = defaultdict(lambda: defaultdict(int))
        self.patches = defaultdict(int)
        self.nets = defaultdict(int)


def route(net, tokens, position, kind, totals, types, vias):
    """Parse one route from its first layer name up to the next '+' or the end, and return where it stopped."""
    layer = None
    previous = None
    expect_layer = True
    while position < len(tokens) and tokens[position] != "+":
        token = tokens[position]
        if expect_layer:
            if token not in types or types[token] != "ROUTING":
                raise DefError(f"net {net}: '{token}' where a routing layer was expected")
            layer = token
            previous = None
            expect_layer = False
            position += 1
        elif token == "NEW":
            expect_layer = True
            position += 1
        elif token == "TAPER":
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"net {net}: point ( {' '.join(values)} ) does not parse")
            try:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                raise DefError(f"net {net}: point ( {' '.join(values)} ) does not parse") from None
            if previous is not None:
                totals.length[kind][layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            position = close + 1
        elif token == "RECT":
            totals.patches[layer] += 1
            position = tokens.index(")", position) + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", position)
            values = tokens[position + 2:close]
            previous = (int(values[0]) if values[0] != "*" else previous[0],
                        int(values[1]) if values[1] != "*" else previous[1])
            position = close + 1
        elif token in vias:
            metals = [name for name in vias[token] if types.get(name) == "ROUTING"]
            cuts = [name for name in vias[token] if types.get(name) == "CUT"]
            if len(metals) != 2 or len(cuts) != 1 or layer not in metals:
                raise DefError(f"net {net}: via {token} on {layer} has layers {vias[token]}")
            totals.vias[kind][cuts[0]] += 1
            layer = metals[1] if layer == metals[0] else metals[0]
            position += 1
        else:
            raise DefError(f"net {net}: '{token}' in a route does not parse")
    return position


def measure(path, types, vias):
    with open(path) as file:
        tokens = file.read().split()
    units = 1000
    if "UNITS" in tokens:
        place = tokens.index("UNITS")
        units = int(tokens[place + 3])
    def_vias(tokens, vias)
    start, end = section(tokens, "NETS")
    totals = Totals()
    for statement in statements(tokens, start, end):
        net = statement[0]
        use = "SIGNAL"
        for position, word in enumerate(statement[:-1]):
            if word == "+" and statement[position + 1] == "USE":
                use = statement[position + 2]
        if use in SUPPLY_USES:
            totals.nets["supply, left out"] += 1
            continue
        kind = "clock" if use == "CLOCK" else "signal"
        totals.nets[kind] += 1
        position = 1
        while position < len(statement):
            if statement[position] == "+" and statement[position + 1] in ROUTE_STARTS:
                try:
                    position = route(net, statement, position + 2, kind, totals, types, vias)
                except (ValueError, IndexError, TypeError):
                    raise DefError(f"net {net}: a route does not parse") from None
            else:
                position += 1
    return totals, units


def table(headers, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                            for index, (item, width) in enumerate(zip(headers, widths))), rule]
    for line in lines:
        text.append("  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                              for index, (item, width) in enumerate(zip(line, widths))))
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        layers, types, vias = read_tech(options.tech_lef)
        totals, units = measure(options.def_file, types, vias)
    except (OSError, DefError) as error:
        print(f"ERROR: {options.def_file}: {error}")
        return 1

    routing = [layer for layer in layers if types[layer] == "ROUTING"]
    cuts = [layer for layer in layers if types[layer] == "CUT"]
    used = [layer for layer in routing if any(totals.length[kind][layer] for kind in ("signal", "clock"))]
    lines = []
    for layer in used:
        signal = totals.length["signal"][layer] / units
        clock = totals.length["clock"][layer] / units
        lines.append([layer, f"{signal:,.0f}", f"{clock:,.0f}", f"{signal + clock:,.0f}", totals.patches[layer]])
    signal_total = sum(totals.length["signal"].values()) / units
    clock_total = sum(totals.length["clock"].values()) / units
    lines.append(["total", f"{signal_total:,.0f}", f"{clock_total:,.0f}", f"{signal_total + clock_total:,.0f}",
                  sum(totals.patches.values())])
    report = [f"Generated by scripts/wire_by_layer.py from {options.def_file}", ""]
    report.append(f"Nets: {totals.nets['signal']} signal, {totals.nets['clock']} clock; supply nets and special "
                  f"wiring are left out ({totals.nets['supply, left out']} supply nets among the regular ones).")
    report.append("")
    report.append("Routed wire by layer, um (patches counts the router's small metal patches)")
    report.append(table(["layer", "signal", "clock", "all", "patches"], lines))
    report.append("")
    lines = []
    used_cuts = [cut for cut in cuts if any(totals.vias[kind][cut] for kind in ("signal", "clock"))]
    for cut in used_cuts:
        signal = totals.vias["signal"][cut]
        clock = totals.vias["clock"][cut]
        lines.append([cut, f"{signal:,}", f"{clock:,}", f"{signal + clock:,}"])
    lines.append(["total", f"{sum(totals.vias['signal'].values()):,}", f"{sum(totals.vias['clock'].values()):,}",
                  f"{sum(totals.vias['signal'].values()) + sum(totals.vias['clock'].values()):,}"])
    report.append("Vias by cut layer")
    report.append(table(["cut", "signal", "clock", "all"], lines))
    report.append("")
    with open(options.out, "w") as file:
        file.write("\n".join(report))
    print(f"wire_by_layer: {signal_total:,.0f} um of signal and {clock_total:,.0f} um of clock wire; "
          f"report in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
