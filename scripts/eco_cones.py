#!/usr/bin/env python3
"""Patch of a functional ECO: the fan-in cones of the changed endpoints, copied from the patched netlist."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_endpoints import Cut  # noqa: E402
from eco_netlist import Library, NetlistError, Structure, masters_of, read_netlist  # noqa: E402

# Nets that a cone may take over, best first by their driver: a register,
# clock gate or macro, a logic gate, a buffer, an input port, a delay cell.
# Constants are never taken over, because a far tie cell would need a long wire.
def driver_rank(net, cut, drivers):
    if net in cut.box_outputs:
        return 0
    if net not in drivers:
        return 3
    master = drivers[net][0].master
    if master.startswith("HB"):
        return 4
    if master.startswith("BUF"):
        return 2
    return 1


SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL)$")


def read_endpoints(path):
    changed, new, cells = [], [], {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ")
            if fields[0] in ("changed", "new") and len(fields) == 2:
                (changed if fields[0] == "changed" else new).append(fields[1])
            elif fields[0] == "cell" and len(fields) == 3:
                cells[fields[1]] = fields[2]
            else:
                raise NetlistError(f"{path}:{number}: unparsed line {line!r}")
    if not changed and not new:
        raise NetlistError(f"{path}: no endpoint listed")
    return changed, new, cells


class Database:
    """The released netlist: the node of each net, and the net that stands for each node."""

    def __init__(self, cut, structure):
        self.cut = cut
        self.node_of = cut.hasher(structure)
        self.structure = structure
        ranks = {}
        self.net_of = {}
        drivers = cut.drivers()
        candidates = set(drivers) | set(cut.box_outputs)
        candidates.update(net for net, direction in cut.netlist.ports.items() if direction == "input")
        for net in sorted(candidates):
            node = self.node_of(net)
            if node in (structure.zero, structure.one):
                continue
            rank = driver_rank(net, cut, drivers)
            if node not in ranks or rank < ranks[node]:
                ranks[node] = rank
                self.net_of[node] = net


class Patch:
    def __init__(self, new_cut, database):
        self.new = new_cut
        self.database = database
        self.node_of = new_cut.hasher(database.structure)
        self.drivers = new_cut.drivers()
        self.mapped = {}
        self.cells = []
        self.pins = []
        self.net_count = 0
        self.new_boxes = {}
        self.box_nets = {}
        self.reused = 0

    def new_net(self):
        self.net_count += 1
        return f"new:eco_net_{self.net_count}"

    def net(self, net, owner, sizes):
        """The database net for a net of the patched netlist, copying its driver cone where needed."""
        if net in self.mapped:
            return self.mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            if current in ("<0>", "<1>") or current is None:
                raise NetlistError(f"a cone of {owner} reads a constant or open net")
            leaf = self.new.box_outputs.get(current)
            if leaf is not None and leaf.rsplit("/", 1)[0] in self.new_boxes:
                self.mapped[current] = self.box_nets[leaf]
                stack.pop()
                continue
            node = self.node_of(current)
            existing = self.database.net_of.get(node)
            if existing is not None:
                self.mapped[current] = "db:" + existing
                self.reused += 1
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                raise NetlistError(f"the cone of {owner} reaches {current}, which the database lacks")
            instance, cell = driver
            inputs = [self.new.resolve(instance.pins.get(pin)) for pin in cell.inputs]
            waiting = [input_net for input_net in inputs if input_net not in self.mapped]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            name = f"eco_{len(self.cells) + 1}"
            self.cells.append((name, instance.master, owner))
            sizes[owner] += 1
            for pin, input_net in zip(cell.inputs, inputs):
                self.pins.append((name, pin, self.mapped[input_net]))
            for pin in cell.outputs:
                output = self.new.resolve(instance.pins.get(pin))
                if output is None:
                    continue
                reference = self.new_net()
                self.mapped[output] = reference
                self.pins.append((name, pin, reference))
        return self.mapped[net]


def scan_twin(master):
    match = SCAN_TWIN.match(master)
    if not match:
        raise NetlistError(f"{master} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="netlist of the released database")
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        changed, new, new_cells = read_endpoints(options.endpoints)
        old = read_netlist(options.database)
        patched = read_netlist(options.patched)
        library = Library(options.liberty, masters_of(old, patched))
        structure = Structure()
        database = Database(Cut(old, library, "old"), structure)
        patch = Patch(Cut(patched, library, "new"), database)

        # Cells that hold state and have no counterpart: their outputs are new nets
        boxes = patched.by_name()
        lines = []
        for name, master in sorted(new_cells.items()):
            instance = boxes[name]
            cell = library.cell(master)
            patch.new_boxes[name] = instance
            for pin in cell.outputs:
                patch.box_nets[f"{name}/{pin}"] = patch.new_net()
            if master.startswith("DFFHQN"):
                lines.append(f"flop\t{name}\t{scan_twin(master)}")
            elif master.startswith("ICG"):
                lines.append(f"gate\t{name}\t{master}")
            else:
                raise NetlistError(f"new cell {name} is a {master}, neither a flop nor a clock gate")
            for pin in cell.outputs:
                lines.append(f"pin\t{name}\t{pin}\t{patch.box_nets[name + '/' + pin]}")

        # Clock pins of the new cells
        for name, instance in sorted(patch.new_boxes.items()):
            clock = patch.new.resolve(instance.pins.get("CLK"))
            source = patch.new.box_outputs.get(clock)
            if source is not None and source.rsplit("/", 1)[0] in patch.new_boxes:
                lines.append(f"pin\t{name}\tCLK\t{patch.box_nets[source]}")
            elif patched.ports.get(clock) == "input":
                lines.append(f"pin\t{name}\tCLK\tclock:{clock}")
            else:
                raise NetlistError(f"the clock of {name} comes from {clock}, neither a port nor a new clock gate")

        # Cones, endpoint by endpoint
        sizes = Counter()
        for endpoint in changed + new:
            instance_name, pin = endpoint.rsplit("/", 1)
            if pin == "SE" and instance_name in patch.new_boxes:
                lines.append(f"pin\t{instance_name}\tSE\tscan_en")
                continue
            net = patch.new.outputs.get(endpoint)
            if net is None:
                raise NetlistError(f"endpoint {endpoint} is not in the patched netlist")
            sizes[endpoint] += 0
            reference = patch.net(net, endpoint, sizes)
            keyword = "pin" if instance_name in patch.new_boxes else "connect"
            lines.append(f"{keyword}\t{instance_name}\t{pin}\t{reference}")
        for name, master in sorted(new_cells.items()):
            if master.startswith("DFFHQN"):
                lines.append(f"pin\t{name}\tSE\tscan_en")
                lines.append(f"pin\t{name}\tSI\t{patch.box_nets[name + '/QN']}")
    except (OSError, NetlistError, KeyError) as error:
        print(f"ERROR: {error}")
        return 2

    masters = Counter(master for _, master, _ in patch.cells)
    with open(options.out, "w") as stream:
        stream.write(f"# generated by scripts/eco_cones.py from {options.patched} onto {options.database}\n")
        stream.write(f"# {len(patch.cells)} cells copied, {patch.reused} nets of the database reused\n")
        for endpoint in changed + new:
            stream.write(f"cone\t{endpoint}\t{sizes[endpoint]}\n")
        for name, master, owner in patch.cells:
            stream.write(f"cell\t{name}\t{master}\n")
        for name, pin, reference in patch.pins:
            stream.write(f"pin\t{name}\t{pin}\t{reference}\n")
        stream.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(changed)} changed and {len(new)} new endpoints, {len(patch.cells)} cells copied, "
          f"{patch.reused} nets of the database reused")
    for master, count in sorted(masters.items()):
        print(f"  {master} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
