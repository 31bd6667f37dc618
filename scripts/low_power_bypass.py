#!/usr/bin/env python3
"""Copy of a release 2.0 netlist with each macro clock gate replaced by a buffer from CLK to GCLK."""

import argparse
import re
import sys

GATE_CELL = "ICGx8DC_ASAP7_75t_L"
BUFFER_CELL = "BUFx2_ASAP7_75t_L"
INVERTER_CELL = "INVx1_ASAP7_75t_L"
GATE_PINS = ("GCLK", "CLK", "ENA", "SE")
GATE_SUFFIX = "/u_clock_gate/u_icg"
FAULT_NET = "fault_ce_n"

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE_START = re.compile(rf"^(\s*)({NAME})\s+({NAME})\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\)\s*,?\s*$")
INSTANCE_END = re.compile(r"^\s*\)\s*;\s*$")


class BypassError(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def term(expression):
    """An escaped name needs white space before the next token."""
    expression = expression.strip()
    return expression + " " if expression.startswith("\\") else expression


def read_gates(lines):
    gates = {}
    current = None
    for number, line in enumerate(lines, 1):
        if current is None:
            if GATE_CELL not in line:
                continue
            match = INSTANCE_START.match(line)
            if not match or match.group(2) != GATE_CELL:
                raise BypassError(f"line {number}: {GATE_CELL} in a form this script does not read: {line.strip()}")
            name = bare(match.group(3))
            if not name.endswith(GATE_SUFFIX):
                raise BypassError(f"line {number}: {name} is not a macro clock gate (no {GATE_SUFFIX})")
            if name in gates:
                raise BypassError(f"line {number}: gate {name} appears twice")
            current = {"name": name, "indent": match.group(1), "first": number, "pins": {}}
            continue
        if INSTANCE_END.match(line):
            missing = [pin for pin in GATE_PINS if pin not in current["pins"]]
            if missing:
                raise BypassError(f"line {number}: gate {current['name']} has no {', '.join(missing)}")
            current["last"] = number
            gates[current["name"]] = current
            current = None
            continue
        match = PIN_LINE.match(line)
        if not match:
            raise BypassError(f"line {number}: unreadable line in gate {current['name']}: {line.strip()}")
        pin, expression = match.groups()
        if pin not in GATE_PINS or pin in current["pins"] or not expression.strip():
            raise BypassError(f"line {number}: unexpected pin .{pin}({expression}) on gate {current['name']}")
        current["pins"][pin] = expression.strip()
    if current is not None:
        raise BypassError(f"gate {current['name']} from line {current['first']} has no end")
    return gates


def find_macro_enable(lines, macro):
    """Line numbers of the macro's first line and of its ce_in connection."""
    start = None
    for number, line in enumerate(lines, 1):
        if start is None:
            match = INSTANCE_START.match(line)
            if match and bare(match.group(3)) == macro:
                start = number
            continue
        if INSTANCE_END.match(line):
            break
        match = PIN_LINE.match(line)
        if match and match.group(1) == "ce_in":
            return start, number, match.group(2).strip()
    raise BypassError(f"no instance {macro} with a ce_in connection on a line of its own")


def header_with_port_last(lines, port):
    """The first module header rewritten with the port at the end of its list, and its last line number."""
    for first, line in enumerate(lines):
        if line.lstrip().startswith("module "):
            break
    else:
        raise BypassError("no module header")
    for last in range(first, len(lines)):
        if ");" in lines[last]:
            break
    else:
        raise BypassError(f"line {first + 1}: module header has no end")
    text = "".join(lines[first:last + 1])
    match = re.fullmatch(r"(\s*module\s+[^\s(]+\s*\()(.*?)\)\s*;\s*", text, re.DOTALL)
    if not match:
        raise BypassError(f"line {first + 1}: module header in a form this script does not read")
    ports = [name.strip() for name in match.group(2).split(",")]
    if ports.count(port) != 1:
        raise BypassError(f"line {first + 1}: port {port} is not in the module header once")
    ports = [name for name in ports if name != port] + [port]
    rows = [", ".join(ports[start:start + 8]) for start in range(0, len(ports), 8)]
    return match.group(1) + ",\n    ".join(rows) + ");\n", last + 1


def write_copy(lines, gates, fault, port_last, out):
    by_first = {gate["first"]: gate for gate in gates.values()}
    skip_until = 0
    header = None
    if port_last:
        header, header_end = header_with_port_last(lines, port_last)
    with open(out, "w", encoding="utf-8") as handle:
        for number, line in enumerate(lines, 1):
            if number <= skip_until:
                continue
            if header is not None and line.lstrip().startswith("module "):
                handle.write(header)
                header = None
                skip_until = header_end
                continue
            if fault and number == fault["macro_start"]:
                handle.write(f"  wire {FAULT_NET};\n")
                handle.write(f"  {INVERTER_CELL} fault_ce_inverter (.A({term(fault['enable'])}), .Y({FAULT_NET}));\n")
            if fault and number == fault["enable_line"]:
                line = line.replace(f".ce_in({fault['enable']})", f".ce_in({FAULT_NET})", 1)
            gate = by_first.get(number)
            if gate is None:
                handle.write(line)
                continue
            pins = gate["pins"]
            handle.write(f"{gate['indent']}{BUFFER_CELL} \\{gate['name']}  "
                         f"(.A({term(pins['CLK'])}), .Y({term(pins['GCLK'])}));\n")
            skip_until = gate["last"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", type=int, default=20, help="number of macro clock gates the netlist must hold")
    parser.add_argument("--port-last", metavar="PORT",
                        help="move this port to the end of the top's port list")
    parser.add_argument("--invert-enable", metavar="WRAPPER",
                        help="deliberate fault for the bad case: invert ce_in of the macro in this wrapper, "
                             "for example 'g_seam[2].u_slice/u_odd'")
    options = parser.parse_args()

    try:
        with open(options.netlist, encoding="utf-8") as handle:
            lines = handle.readlines()
        gates = read_gates(lines)
        if len(gates) != options.gates:
            raise BypassError(f"{len(gates)} {GATE_CELL} gates found, {options.gates} expected")
        fault = None
        if options.invert_enable:
            gate = gates.get(options.invert_enable + GATE_SUFFIX)
            if gate is None:
                raise BypassError(f"no macro clock gate in {options.invert_enable}")
            macro_start, enable_line, enable = find_macro_enable(lines, options.invert_enable + "/u_macro")
            if enable != gate["pins"]["ENA"]:
                raise BypassError(f"{options.invert_enable}: ce_in is on {enable}, the gate's ENA on {gate['pins']['ENA']}")
            fault = {"macro_start": macro_start, "enable_line": enable_line, "enable": enable}
        write_copy(lines, gates, fault, options.port_last, options.out)
    except (OSError, UnicodeDecodeError, BypassError) as error:
        print(f"ERROR: low_power_bypass: {options.netlist}: {error}")
        return 1

    print(f"low_power_bypass: {len(gates)} macro clock gates replaced by {BUFFER_CELL} in {options.out}")
    if fault:
        print(f"low_power_bypass: ce_in of {options.invert_enable}/u_macro inverted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
