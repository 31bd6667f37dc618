#!/usr/bin/env python3
"""Bad cases for the scan shift check, made from a good netlist and its chain report."""

import argparse
import os
import re
import sys


def read_order(path, chain):
    with open(path, encoding="utf-8") as handle:
        names = [line.split(" ", 2)[2].rstrip("\n") for line in handle if line.startswith(f"{chain} ")]
    if not names:
        sys.exit(f"ERROR: {path} lists no flop of chain {chain}")
    return names


def swap_flops(report, out, first_chain, second_chain):
    """A report in which the first flops of two chains trade places."""
    with open(report, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    firsts = {}
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 8 and words[0] == "chain":
            firsts[int(words[1])] = (number, words)
    for chain in (first_chain, second_chain):
        if chain not in firsts:
            sys.exit(f"ERROR: {report} has no chain {chain}")
    (one, one_words), (two, two_words) = firsts[first_chain], firsts[second_chain]
    one_words[5], two_words[5] = two_words[5], one_words[5]
    lines[one] = " ".join(one_words)
    lines[two] = " ".join(two_words)
    with open(out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return one_words[5], two_words[5]


def cut_enable(netlist, out, flop):
    """A netlist in which one scan flop has its SE pin tied low."""
    with open(netlist, encoding="utf-8") as handle:
        text = handle.read()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop):
        name = re.escape(flop) + r"\s*\("
    else:
        name = re.escape("\\" + flop) + r"\s+\("
    match = re.search(r"\bSDFH\w+\s+" + name + r"[^;]*;", text)
    if not match:
        sys.exit(f"ERROR: no scan flop {flop} in {netlist}")
    instance, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(0))
    if count != 1:
        sys.exit(f"ERROR: {flop} has {count} SE connections")
    with open(out, "w", encoding="utf-8") as handle:
        handle.write(text[:match.start()] + instance + text[match.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="good scan-stitched netlist")
    parser.add_argument("--chains", required=True, help="its chain report")
    parser.add_argument("--order", required=True, help="chain order written by scan_shift_bench.py")
    parser.add_argument("--out", required=True, help="folder for the bad cases")
    parser.add_argument("--chain", type=int, default=4, help="chain whose middle flop loses its scan enable")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    swapped = swap_flops(options.chains, os.path.join(options.out, "swapped_chains.txt"), 1, 2)
    print(f"swapped_chains.txt: chains 1 and 2 start at {swapped[0]} and {swapped[1]}")

    order = read_order(options.order, options.chain)
    position = len(order) // 2
    cut_enable(options.netlist, os.path.join(options.out, "enable_cut.v"), order[position])
    print(f"enable_cut.v: SE of {order[position]} (chain {options.chain}, position {position}) tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
