#!/usr/bin/env python3
"""Bad merged layout for the check of the metal-only ECO: one changed net
gets a copy of the nearest M2-M5 wire of another net, as a piece spliced
onto its neighbour would lie."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import metal_eco_splice as eco  # noqa: E402


def wires(net):
    for element in net.parse_wiring():
        if element["layer"] in eco.ROUTE_LAYERS and element["via"] is None and element["rect"] is None \
                and eco.length(element) > 0:
            yield element


def distance(a, b):
    return max(a[0] - b[2], b[0] - a[2], 0) + max(a[1] - b[3], b[1] - a[3], 0)


def near(line, box, reach):
    match = eco.POINT.search(line)
    if not match or "*" in match.group(1, 2):
        return True
    x, y = int(match.group(1)), int(match.group(2))
    return box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--out-def", required=True)
    args = parser.parse_args()
    old = eco.read_def(args.old_def)
    new = eco.read_def(args.new_def)

    # Changed wire of the first changed net
    changed = None
    for name in sorted(new["net_index"]):
        before = old["net_index"].get(name)
        if before is not None and before.lines == new["net_index"][name].lines:
            continue
        texts = {element["text"].strip() for element in (before.parse_wiring() if before else [])}
        added = [element for element in wires(new["net_index"][name]) if element["text"].strip() not in texts]
        if added:
            changed = (name, added[0])
            break
    if changed is None:
        sys.exit("move_piece: no changed wire in " + args.new_def)
    name, element = changed
    box = eco.segment_box(element)

    # Nearest wire of another net on the same layer
    best = None
    reach = 5000
    for net in new["nets"]:
        if net.name == name or not net.wiring:
            continue
        if not any(near(line, box, reach) for line in net.wiring):
            continue
        for other in wires(net):
            if other["layer"] != element["layer"]:
                continue
            gap = distance(box, eco.segment_box(other))
            if best is None or gap < best[0]:
                best = (gap, net.name, other)
    gap, neighbour, other = best
    copy = dict(other)
    body = eco.ELEMENT.match(other["text"].strip())
    copy["text"] = f"      NEW {body.group(1)} {body.group(2).strip()}"
    net = new["net_index"][name]
    net.elements.append(copy)
    net.changed = True
    eco.write_def(args.out_def, new)
    print(f"move_piece: {name} takes a copy of {neighbour}'s {other['layer']} wire {other['points']}, "
          f"{gap / 1000:.3f} um from its own")


if __name__ == "__main__":
    main()
