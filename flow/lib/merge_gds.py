"""Streams the final DEF to GDS and merges the cells' own layouts into it."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # The technology's own LEF list counts from the DEF's folder, which drops
    # the vias of a DEF written elsewhere, so the LEFs are named in full here.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each cell's abstract from the DEF gives way to the kit's layout of that name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout, such as {empty[0]}")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, top cell {top.name}")


if __name__ == "__main__":
    main()
