"""Flat XOR of two GDS layouts, layer by layer, and the list of masks that changed."""

import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = "platforms/asap7/KLayout"


class CheckError(Exception):
    pass


def layer_names(platform_dir):
    """Names of the platform's GDS layers, keyed by (layer, datatype)."""
    names = {}
    properties = os.path.join(platform_dir, "asap7.lyp")
    technology = os.path.join(platform_dir, "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CheckError(f"layer map {path} not found")

    # Display names such as '11   / 0     Active drawing'
    try:
        tree = ElementTree.parse(properties)
    except ElementTree.ParseError as error:
        raise CheckError(f"{properties}: {error}") from None
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)@", source)
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", name)
        if match and label:
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"\s+drawing$", "", label.group(1).strip())

    # The stream map names the routing layers as the LEF does (M1, V1, M1.PIN)
    with open(technology) as file:
        text = file.read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise CheckError(f"no layer names in {properties} or {technology}")
    return names


def base_name(name):
    """Mask name of a layer/datatype name: 'M1.PIN' and 'M1 pin' both give M1."""
    return re.split(r"[.\s]", name, maxsplit=1)[0]


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"GDS {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"GDS {path} does not read: {error}") from None
    if not layout.has_cell(top_name):
        raise CheckError(f"GDS {path} has no top cell {top_name}")
    return layout, layout.cell(top_name)


def used_layers(layout, top):
    used = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def xor_layers(start, final, threads, tile_um):
    """XOR of every layer/datatype in either layout, in tiles, one region a layer."""
    start_layout, start_top = start
    final_layout, final_top = final
    start_layers = used_layers(start_layout, start_top)
    final_layers = used_layers(final_layout, final_top)
    keys = sorted(set(start_layers) | set(final_layers))

    # An empty layer on one side still needs an input, so it gets a fresh empty one
    def input_layer(layout, layers, key):
        if key in layers:
            return layers[key]
        return layout.layer(db.LayerInfo(key[0], key[1]))

    processor = db.TilingProcessor()
    processor.dbu = start_layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    scale = db.ICplxTrans(final_layout.dbu / start_layout.dbu)
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", start_top.begin_shapes_rec(input_layer(start_layout, start_layers, key)))
        processor.input(f"b{number}", final_top.begin_shapes_rec(input_layer(final_layout, final_layers, key)), scale)
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")
    return keys, start_layers, final_layers, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the earlier release")
    parser.add_argument("--final", required=True, help="GDS of the later release")
    parser.add_argument("--top", default="seam_aligner")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=40.0)
    parser.add_argument("--held", nargs="*", default=[], metavar="LAYER",
                        help="layers that must not change, such as M1 V5 M6")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), PLATFORM))
    args = parser.parse_args()

    started = time.time()
    try:
        names = layer_names(args.platform_dir)
        known = {base_name(name) for name in names.values()}
        unknown = [layer for layer in args.held if layer not in known]
        if unknown:
            raise CheckError(f"held layer {', '.join(unknown)} is not in the platform's layer map")
        start = read_layout(args.start, args.top)
        final = read_layout(args.final, args.top)
        loaded = time.time()
        keys, start_layers, final_layers, outputs = xor_layers(start, final, args.threads, args.tile_um)
    except CheckError as error:
        print(f"gds_xor: {error}", file=sys.stderr)
        return 2
    compared = time.time()

    # Tiles cut the XOR at their borders, so shapes are counted after a merge
    dbu = start[0].dbu
    rows = []
    changed = []
    for key in keys:
        name = names.get(key, "unnamed")
        merged = outputs[key].merged()
        count = merged.count()
        side = "both" if key in start_layers and key in final_layers else ("start" if key in start_layers else "final")
        if count:
            box = merged.bbox()
            extent = (f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
                      f"({box.right * dbu:.3f} {box.top * dbu:.3f})")
            changed.append((key, name))
        else:
            extent = "-"
        rows.append((f"{key[0]}/{key[1]}", name, side, count, extent))

    held_changed = [(key, name) for key, name in changed if base_name(name) in args.held]
    mask_list = []
    for _, name in changed:
        if name not in mask_list:
            mask_list.append(name)

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("# Generated by scripts/gds_xor.py; do not edit\n")
        report.write(f"start {args.start}\nfinal {args.final}\ntop {args.top}\n")
        report.write(f"threads {args.threads}, tiles of {args.tile_um:g} um\n")
        report.write(f"read {loaded - started:.1f} s, XOR {compared - loaded:.1f} s\n\n")
        report.write(f"{'layer':<9} {'name':<16} {'in':<6} {'XOR shapes':>10}  bounding box (um)\n")
        for layer, name, side, count, extent in rows:
            report.write(f"{layer:<9} {name:<16} {side:<6} {count:>10}  {extent}\n")
        report.write(f"\n{len(changed)} of {len(keys)} layers changed\n")
        report.write(f"held layers: {' '.join(args.held) if args.held else 'none given'}\n")
        for key, name in held_changed:
            report.write(f"held layer {name} ({key[0]}/{key[1]}) changed\n")
        report.write(f"mask change list: {', '.join(mask_list) if mask_list else 'none'}\n")

    print(f"gds_xor: {len(keys)} layers compared in {compared - started:.0f} s, report {args.report}")
    print(f"mask change list: {', '.join(mask_list) if mask_list else 'none'}")
    if held_changed:
        for key, name in held_changed:
            count = outputs[key].merged().count()
            print(f"gds_xor: held layer {name} ({key[0]}/{key[1]}) changed, {count} XOR shapes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    # A crash must not read as a failed check, so it exits 2 like any input that does not read
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("gds_xor: stopped on an internal error", file=sys.stderr)
        sys.exit(2)
