#!/usr/bin/env python3
"""Scan chains of a stitched netlist against the chain report, and the inputs of the scan shift bench."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_test_logic import (Design, Library, NetlistError, Nets, default_lef_files,  # noqa: E402
                              read_modules, span)

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
PORT_GATE = re.compile(r"^AND2x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
KIT_SUFFIX = r"_ASAP7_75t_(L|SL|R)"

REPORT_LINE = re.compile(r"^chain (\d+) flops (\d+) first (\S+) last (\S+)$")

# Our own models of the sequential cells. Their outputs change 1 ps after the
# clock edge. The clock tree is zero-delay, so this keeps every capture
# independent of how a simulator orders the events of one time step.
SEQUENTIAL_MODELS = (
    (re.compile(rf"^SDFHx\d+{KIT_SUFFIX}$"), """\
module {name} (output reg QN, input CLK, input D, input SE, input SI);
    always @(posedge CLK) QN <= #1 ~(SE ? SI : D);
endmodule
"""),
    (re.compile(rf"^DFFHQNx\d+{KIT_SUFFIX}$"), """\
module {name} (output reg QN, input CLK, input D);
    always @(posedge CLK) QN <= #1 ~D;
endmodule
"""),
    (re.compile(rf"^DLLx\d+{KIT_SUFFIX}$"), """\
module {name} (output reg Q, input CLK, input D);
    always @(CLK or D) if (!CLK) Q <= #1 D;
endmodule
"""),
    (re.compile(rf"^ICGx\w+{KIT_SUFFIX}$"), """\
module {name} (output GCLK, input CLK, input ENA, input SE);
    reg enable;
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
"""),
)


class ChainError(Exception):
    pass


# Chain report

def read_report(path):
    if not os.path.isfile(path):
        raise ChainError(f"chain report {path} is missing")
    chains = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise ChainError(f"{path}:{number}: cannot read {line!r}")
            chain = int(match.group(1))
            if chain in chains:
                raise ChainError(f"{path}:{number}: chain {chain} is listed twice")
            chains[chain] = {"flops": int(match.group(2)), "first": match.group(3), "last": match.group(4)}
    if not chains:
        raise ChainError(f"chain report {path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise ChainError(f"chain report {path} numbers its chains {sorted(chains)}")
    return chains


# Tracing

class Tracer:
    def __init__(self, nets):
        self.nets = nets
        self.clock_ports = {}

    def driver(self, net, where):
        if net is None:
            raise ChainError(f"{where}: open net")
        if isinstance(net, str):
            raise ChainError(f"{where}: tied to constant {net[1:]}")
        drivers = self.nets.drivers.get(net, [])
        if len(drivers) != 1:
            raise ChainError(f"{where}: net has {len(drivers)} drivers")
        return drivers[0]

    def source_port(self, net):
        source, _ = self.nets.trace(net)
        return source[1] if source[0] == "port" else None

    def clock_port(self, cell):
        """Clock port that reaches a register's CLK pin through the tree and its clock gates."""
        net = self.nets.net_of(cell, "CLK")
        passed = []
        while net not in self.clock_ports:
            passed.append(net)
            drivers = self.nets.drivers.get(net, []) if net is not None and not isinstance(net, str) else []
            if len(drivers) != 1:
                self.clock_ports[net] = None
                break
            driver = drivers[0]
            if driver[0] == "port":
                self.clock_ports[net] = driver[1]
                break
            source = driver[0]
            if BUFFER.match(source.type) or INVERTER.match(source.type):
                net = self.nets.net_of(source, self.nets.input_pin(source))
            elif CLOCK_GATE.match(source.type):
                net = self.nets.net_of(source, "CLK")
            else:
                self.clock_ports[net] = None
                break
        port = self.clock_ports[net]
        for step in passed:
            self.clock_ports[step] = port
        return port

    def chain(self, index):
        """Cells of one chain from scan_in to scan_out, with the inverters and buffers between them."""
        design = self.nets.design
        net = design.find(("scan_out", index))
        where = f"scan_out[{index}]"
        stages = []
        inverters = 0
        buffers = 0
        gates = []
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain {index}: the path from scan_out[{index}] loops at {where}")
            seen.add(net)
            driver = self.driver(net, f"chain {index}, {where}")
            if driver[0] == "port":
                if driver[1] != "scan_in":
                    raise ChainError(f"chain {index}: reaches input port {driver[1]} at {where}")
                break
            cell = driver[0]
            if SCAN_FLOP.match(cell.type):
                stages.append(cell)
                pin = "SI"
            elif LOCKUP_LATCH.match(cell.type):
                stages.append(cell)
                pin = "D"
            elif BUFFER.match(cell.type):
                buffers += 1
                pin = self.nets.input_pin(cell)
            elif INVERTER.match(cell.type):
                inverters += 1
                pin = self.nets.input_pin(cell)
            elif PORT_GATE.match(cell.type):
                # Repair may swap the inputs of an AND, so the enable is found by its source.
                inputs = [pin for pin in ("A", "B") if self.source_port(self.nets.net_of(cell, pin)) != "scan_en"]
                if len(inputs) != 1:
                    raise ChainError(f"chain {index}: {cell.type} {cell.name} has no single input besides scan_en")
                gates.append(cell)
                pin = inputs[0]
            else:
                raise ChainError(f"chain {index}: unexpected {cell.type} {cell.name} on the scan path")
            where = f"{cell.name}/{pin}"
            net = self.nets.net_of(cell, pin)
        port_bit = self.port_bit(net, "scan_in")
        if port_bit != index:
            raise ChainError(f"chain {index}: starts at scan_in[{port_bit}]")
        stages.reverse()
        return {"stages": stages, "inverters": inverters, "buffers": buffers, "gates": gates}

    def port_bit(self, net, port):
        design = self.nets.design
        width = design.modules[design.top].ranges.get(port)
        for bit in span(width) if width else []:
            if design.find((port, bit)) == net:
                return bit
        return None


def check_chains(tracer, report):
    problems = []
    chains = []
    on_chain = set()
    for index in sorted(report):
        expected = report[index]
        try:
            found = tracer.chain(index)
        except ChainError as error:
            problems.append(str(error))
            chains.append(None)
            continue
        flops = [cell for cell in found["stages"] if SCAN_FLOP.match(cell.type)]
        latches = [cell for cell in found["stages"] if LOCKUP_LATCH.match(cell.type)]
        if len(found["gates"]) != 2:
            problems.append(f"chain {index}: {len(found['gates'])} port gates on the path, not 2")
        if len(flops) != expected["flops"]:
            problems.append(f"chain {index}: {len(flops)} flops in the netlist, {expected['flops']} in the report")
        if flops and flops[0].name != expected["first"]:
            problems.append(f"chain {index}: first flop is {flops[0].name} in the netlist, "
                            f"{expected['first']} in the report")
        if flops and flops[-1].name != expected["last"]:
            problems.append(f"chain {index}: last flop is {flops[-1].name} in the netlist, "
                            f"{expected['last']} in the report")
        for cell in flops:
            if cell.name in on_chain:
                problems.append(f"chain {index}: {cell.name} is on two chains")
            on_chain.add(cell.name)

        # A change of clock between neighbouring flops needs a lock-up latch between them.
        crossings = 0
        previous = None
        latch_between = False
        for cell in found["stages"]:
            if LOCKUP_LATCH.match(cell.type):
                latch_between = True
                continue
            domain = tracer.clock_port(cell)
            if domain is None:
                problems.append(f"chain {index}: no clock port reaches {cell.name}")
            if previous is not None and domain != previous:
                crossings += 1
                if not latch_between:
                    problems.append(f"chain {index}: {cell.name} on {domain} follows a {previous} flop "
                                    f"without a lock-up latch")
            previous = domain
            latch_between = False

        chains.append({
            "index": index,
            "flops": flops,
            "latches": len(latches),
            "crossings": crossings,
            "inverters": found["inverters"],
            "buffers": found["buffers"],
        })

    scan_flops = [cell for cell in tracer.nets.design.cells if SCAN_FLOP.match(cell.type)]
    unstitched = [cell.name for cell in scan_flops if cell.name not in on_chain]
    if unstitched:
        problems.append(f"{len(unstitched)} of {len(scan_flops)} scan flops are on no chain, "
                        f"for example {unstitched[0]}")
    return chains, problems


# Outputs

def write_models(path, design, models_path):
    used = sorted({cell.type for cell in design.cells if design.library.classes.get(cell.type) != "BLOCK"})
    kit_models = {}
    if models_path:
        with open(models_path, encoding="utf-8") as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.MULTILINE | re.DOTALL):
            kit_models[match.group(1)] = match.group(0)
    parts = ["`timescale 1ps/1ps\n"]
    missing = []
    for cell_type in used:
        if PHYSICAL.match(cell_type):
            parts.append(f"module {cell_type} ();\nendmodule\n")
        elif SEQUENTIAL.match(cell_type):
            template = next((text for pattern, text in SEQUENTIAL_MODELS if pattern.match(cell_type)), None)
            if template is None:
                missing.append(cell_type)
            else:
                parts.append(template.format(name=cell_type))
        elif cell_type in kit_models:
            parts.append(kit_models[cell_type] + "\n")
        else:
            missing.append(cell_type)
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(parts))
    return len(used)


def write_parameters(path, chains, margin):
    count = len(chains)
    lengths = [chain["length"] for chain in chains]
    inverted = [chain["inverted"] for chain in chains]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(map(str, inverted))}}};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {3 * max(lengths) + margin};\n")


def write_table(path, chains):
    with open(path, "w", encoding="utf-8") as handle:
        for chain in chains:
            for position, cell in enumerate(chain["flops"]):
                handle.write(f"{chain['index']} {position} {cell.name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan-stitched gate-level netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--models", help="Verilog models of the kit's combinational cells")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--lef", action="append", help="LEF file for pin directions (default: the platform's)")
    parser.add_argument("--margin", type=int, default=16, help="shift cycles beyond three lengths of the longest chain")
    options = parser.parse_args()

    try:
        report = read_report(options.chains)
    except ChainError as error:
        print(f"ERROR: {error}")
        return 1

    try:
        lef_files = options.lef or default_lef_files()
        if not lef_files:
            raise NetlistError("no LEF files: give --lef or set FLOW_HOME")
        design = Design(read_modules(options.netlist), "seam_aligner", Library(lef_files))
        nets = Nets(design)
        chains, problems = check_chains(Tracer(nets), report)
    except NetlistError as error:
        print(f"ERROR: {options.netlist}: {error}")
        return 2

    print(f"{'chain':>5}  {'flops':>5}  {'report':>6}  {'latches':>7}  {'crossings':>9}  "
          f"{'inverters':>9}  {'buffers':>7}  inverted")
    for index, chain in zip(sorted(report), chains):
        if chain is None:
            print(f"{index:>5}  {'-':>5}  {report[index]['flops']:>6}")
            continue
        print(f"{index:>5}  {len(chain['flops']):>5}  {report[index]['flops']:>6}  {chain['latches']:>7}  "
              f"{chain['crossings']:>9}  {chain['inverters']:>9}  {chain['buffers']:>7}  "
              f"{'yes' if report[index]['flops'] % 2 else 'no'}")
    for problem in problems:
        print(f"MISMATCH: {problem}")
    if problems:
        print(f"the chain report {options.chains} does not match {options.netlist}")
        return 1

    # The bench shifts by the report's lengths, so the simulation tests the
    # report as well. Each SDFH drives only QN, so a chain inverts when its
    # length is odd. Inverters on the path are left out here on purpose, and an
    # odd number of them fails in simulation.
    for index, chain in zip(sorted(report), chains):
        chain["length"] = report[index]["flops"]
        chain["inverted"] = chain["length"] % 2

    os.makedirs(options.out, exist_ok=True)
    try:
        cell_types = write_models(os.path.join(options.out, "cells.v"), design, options.models)
    except NetlistError as error:
        print(f"ERROR: {options.netlist}: {error}")
        return 2
    write_parameters(os.path.join(options.out, "scan_chains.svh"), chains, options.margin)
    write_table(os.path.join(options.out, "chain_order.txt"), chains)
    print(f"{len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops, "
          f"models of {cell_types} cell types in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
