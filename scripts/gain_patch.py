"""Maps a metal-only patch onto the spare cells of the routed netlist.

Reads the patch description, the routed netlist and DEF, assigns each patch
cell to the nearest free spare of its type and writes the edit list that the
routing stage applies, with a report of the spares used and left.
"""

import argparse
import math
import re
import sys

from eco_netlist import NetlistError, read_netlist

SPARE = re.compile(r"spare_(\d+)_(nand2|nor2|inv|buf|ao22|xor2|flop[01]|tielo|tiehi)$")
KINDS = {"NAND2": ("nand2",), "NOR2": ("nor2",), "INV": ("inv",), "BUF": ("buf",), "AO22": ("ao22",),
         "XOR2": ("xor2",), "FLOP": ("flop0", "flop1")}
PINS = {"NAND2": ("A", "B", "Y"), "NOR2": ("A", "B", "Y"), "INV": ("A", "Y"), "BUF": ("A", "Y"),
        "AO22": ("A1", "A2", "B1", "B2", "Y"), "XOR2": ("A", "B", "Y"), "FLOP": ("D",)}
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


class PatchError(Exception):
    pass


def read_positions(path):
    """Instance origins in um from the DEF's COMPONENTS section."""
    positions = {}
    units = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not units or not positions:
        raise PatchError(f"{path}: no units or no placed components")
    return {name: (x / units, y / units) for name, (x, y) in positions.items()}


def read_patch(path):
    sets, cells, moves = {}, [], []
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            where = f"{path}:{number}"
            if line[0] == "set" and len(line) > 2:
                sets[line[1]] = line[2:]
            elif line[0] == "cell" and len(line) > 3 and line[2] in KINDS:
                cell = {"label": line[1], "type": line[2], "near": [], "group": None, "rtl": None, "pins": {},
                        "where": where}
                for field in line[3:]:
                    key, _, value = field.partition("=")
                    if not value:
                        raise PatchError(f"{where}: unparsed field {field!r}")
                    if key == "near":
                        cell["near"] = value.split(",")
                    elif key == "group":
                        cell["group"] = value
                    elif key == "rtl":
                        cell["rtl"] = value
                    elif key in PINS[line[2]]:
                        cell["pins"][key] = value
                    else:
                        raise PatchError(f"{where}: {line[2]} has no pin {key}")
                missing = set(PINS[line[2]]) - set(cell["pins"])
                if missing:
                    raise PatchError(f"{where}: {line[1]} leaves {', '.join(sorted(missing))} unconnected")
                cells.append(cell)
            elif line[0] == "move" and len(line) == 4:
                moves.append({"instance": line[1], "pin": line[2], "net": line[3], "where": where})
            elif line[0] == "rejoin" and len(line) > 3:
                moves.append({"instance": line[1], "pin": line[2], "net": None, "where": where})
            else:
                raise PatchError(f"{where}: unparsed line {raw.strip()!r}")
    if not cells:
        raise PatchError(f"{path}: no patch cell")
    return sets, cells, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        sets, cells, moves = read_patch(options.patch)
        positions = read_positions(options.def_file)
        netlist = read_netlist(options.netlist)
        with open(options.endpoints) as stream:
            endpoints = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    except (OSError, NetlistError, PatchError) as error:
        print(f"ERROR: {error}")
        return 2

    instances = netlist.by_name()
    pin_net = {(instance.name, pin): net for instance in netlist.instances for pin, net in instance.pins.items()}
    net_pins = {}
    for (name, pin), net in pin_net.items():
        net_pins.setdefault(net, []).append((name, pin))

    spares = {}
    for name in instances:
        match = SPARE.match(name)
        if match:
            spares.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if not spares:
        print("ERROR: the netlist has no spare groups")
        return 2

    def where(name):
        if name not in positions:
            raise PatchError(f"{name} is not placed in the DEF")
        return positions[name]

    def centre(names):
        points = [where(name) for name in names]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    group_centre = {group: centre(members.values()) for group, members in spares.items()}
    bridge = centre([name for name in instances if name.startswith("u_apb/") and name in positions])
    apb_group = min(group_centre, key=lambda group: math.dist(group_centre[group], bridge))

    used = {}
    assigned = {}
    try:
        for cell in cells:
            anchors = [assigned[name] if name in assigned else name for name in cell["near"]]
            if not anchors:
                raise PatchError(f"{cell['where']}: {cell['label']} names no instance near it")
            target = centre(anchors)
            candidates = []
            for group, members in spares.items():
                if (cell["group"] == "apb") != (group == apb_group):
                    continue
                for kind in KINDS[cell["type"]]:
                    name = members.get(kind)
                    if name and name not in used:
                        candidates.append((math.dist(where(name), target), name, group))
            if not candidates:
                raise PatchError(f"{cell['where']}: no free {cell['type']} spare for {cell['label']}")
            distance, name, group = min(candidates)
            used[name] = cell
            assigned[cell["label"]] = name
            cell.update(spare=name, spare_group=group, distance=distance)

        def resolve(net, near):
            label, _, field = net.partition(".")
            if field:
                if label not in assigned:
                    raise PatchError(f"{net}: {label} is not a patch cell placed before")
                cell = used[assigned[label]]
                if field == "QN" and cell["type"] == "FLOP":
                    return pin_net[(cell["spare"], "QN")]
                if field in ("TIEHI", "TIELO"):
                    tie = spares[cell["spare_group"]][field.lower()]
                    return pin_net[(tie, "H" if field == "TIEHI" else "L")]
                raise PatchError(f"{net}: no such field")
            if net in sets:
                copies = [(min(math.dist(where(name), where(near)) for name, _ in net_pins[copy]), copy)
                          for copy in sets[net] if copy in net_pins]
                if len(copies) != len(sets[net]):
                    raise PatchError(f"set {net}: a copy is not in the netlist")
                return min(copies)[1]
            if net in net_pins or net.startswith("eco12_"):
                return net
            raise PatchError(f"{net} is neither a net of the netlist nor a new eco12_ net")

        edits = []
        for cell in cells:
            for pin, net in cell["pins"].items():
                edits.append((cell["spare"], pin, resolve(net, cell["spare"]), cell["label"]))
        rejoins = []
        for move in moves:
            if (move["instance"], move["pin"]) not in pin_net:
                raise PatchError(f"{move['where']}: {move['instance']}/{move['pin']} is not a connected pin")
            if move["net"] is None:
                rejoins.append((move["instance"], move["pin"], pin_net[(move["instance"], move["pin"])]))
                continue
            edits.append((move["instance"], move["pin"], resolve(move["net"], move["instance"]), "move"))
    except PatchError as error:
        print(f"ERROR: {error}")
        return 1

    # Every changed or new net ends with one driver and at least one load
    final = dict(pin_net)
    for name, pin, net, _ in edits:
        final[(name, pin)] = net
    touched = {net for _, _, net, _ in edits} | {pin_net[(name, pin)] for name, pin, _, _ in edits
                                                   if (name, pin) in pin_net}
    drivers, loads = {}, {}
    for (name, pin), net in final.items():
        if net in touched:
            (drivers if pin in OUTPUTS else loads).setdefault(net, []).append(f"{name}/{pin}")
    for net in sorted(touched):
        if len(drivers.get(net, [])) != 1:
            print(f"ERROR: net {net} would have the drivers {drivers.get(net, [])}")
            return 1
        if net.startswith("eco12_") and not loads.get(net):
            print(f"ERROR: new net {net} has no load")
            return 1

    with open(options.edits, "w") as stream:
        stream.write(f"# generated by scripts/gain_patch.py from {options.patch}\n")
        for name, pin, net, label in edits:
            stream.write(f"connect {name} {pin} {net}\n")
        for name, pin, net in rejoins:
            stream.write(f"rejoin {name} {pin}\n")

    broken = [(name, pin, pin_net[(name, pin)], net) for name, pin, net, _ in edits
              if (name, pin) in pin_net and pin_net[(name, pin)] != net]
    lines = [f"# generated by scripts/gain_patch.py from {options.patch}",
             "", "## endpoints",
             f"{sum(1 for kind, *_ in endpoints if kind == 'changed')} changed, "
             f"{sum(1 for kind, *_ in endpoints if kind == 'new')} new "
             f"(from {options.endpoints})"]
    lines += [f"{kind} {' '.join(rest)}" for kind, *rest in endpoints if kind in ("changed", "new")]
    lines += ["", "## spare cells used", f"group nearest the APB bridge: {apb_group}",
              "label type spare group distance_um register"]
    for cell in cells:
        lines.append(f"{cell['label']} {cell['type']} {cell['spare']} {cell['spare_group']} {cell['distance']:.1f} "
                     f"{cell['rtl'] or '-'}")
    lines += ["", "## connections broken", "pin old_net new_net"]
    lines += [f"{name}/{pin} {old} {new}" for name, pin, old, new in broken]
    lines += ["", "## connections made", "pin net"]
    lines += [f"{name}/{pin} {net}" for name, pin, net, _ in edits]
    lines += ["", "## pins that leave their tie net and rejoin it by a new piece", "pin net"]
    lines += [f"{name}/{pin} {net}" for name, pin, net in rejoins]
    lines += ["", "## spare groups left", "group x_um y_um free"]
    for group in sorted(spares):
        free = [kind for kind, name in sorted(spares[group].items())
                if name not in used and kind not in ("tielo", "tiehi")]
        x, y = group_centre[group]
        lines.append(f"{group} {x:.1f} {y:.1f} {' '.join(free) if free else 'none'}")
    lines += ["", "## registers on spare flops", "rtl spare"]
    lines += [f"{cell['rtl']} {cell['spare']}" for cell in cells if cell["rtl"]]
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"gain_patch: {len(cells)} spare cells in groups "
          f"{', '.join(str(group) for group in sorted({cell['spare_group'] for cell in cells}))}, "
          f"{len(edits)} connections made, {len(broken)} broken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
