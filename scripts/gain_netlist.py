"""Applies a metal-only edit list to a flat netlist, for the equivalence proof.

Each 'connect INST PIN NET' line moves or adds the pin's connection, and new
nets are declared. --rename SPARE=REGISTER gives a spare flop the name of the
register that it implements, so that the proof pairs it with the RTL.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    edits = {}
    try:
        with open(options.edits) as stream:
            for number, raw in enumerate(stream, 1):
                line = raw.split("#", 1)[0].split()
                if not line:
                    continue
                if line[0] == "rejoin" and len(line) == 3:
                    continue
                if len(line) != 4 or line[0] != "connect":
                    raise ValueError(f"{options.edits}:{number}: unparsed line {raw.strip()!r}")
                edits.setdefault(line[1], {})[line[2]] = line[3]
        with open(options.netlist) as stream:
            text = stream.read()
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2
    renames = dict(item.split("=", 1) for item in options.rename)

    nets = set(re.findall(r"^\s*wire\s+(\\\S+|\S+)\s*;", text, re.M))
    nets = {name.lstrip("\\") for name in nets}
    found = set()

    def edit(match):
        indent, master, name, body = match.groups()
        plain = name.strip().lstrip("\\")
        if master in ("module", "input", "output", "wire", "assign"):
            return match.group(0)
        if plain not in edits and plain not in renames:
            return match.group(0)
        pins = dict(PIN.findall(body))
        for pin, net in edits.get(plain, {}).items():
            pins[pin] = verilog_name(net).strip() + (" " if verilog_name(net) != net else "")
        found.add(plain)
        new_name = verilog_name(renames.get(plain, plain))
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        return f"{indent}{master} {new_name.strip()} {'' if new_name.endswith(' ') else ''}({connections});"

    text = INSTANCE.sub(edit, text)
    missing = (set(edits) | set(renames)) - found
    if missing:
        print(f"ERROR: instances not in {options.netlist}: {', '.join(sorted(missing)[:6])}")
        return 1
    new_nets = sorted({net for pins in edits.values() for net in pins.values()} - nets)
    declarations = "".join(f" wire {verilog_name(net).strip()} ;\n" for net in new_nets)
    text, count = re.subn(r"(\n\s*wire\s)", "\n" + declarations.rstrip("\n").replace("\\", "\\\\") + r"\1", text, count=1)
    if count != 1:
        print("ERROR: no wire declaration to put the new nets beside")
        return 2
    with open(options.out, "w") as stream:
        stream.write(text)
    print(f"gain_netlist: {sum(len(pins) for pins in edits.values())} connections on {len(found)} instances, "
          f"{len(new_nets)} new nets, {len(renames)} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
