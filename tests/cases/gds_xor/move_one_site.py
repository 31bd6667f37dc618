"""Writes a copy of a GDS with one standard cell instance moved one placement site to the right."""

import argparse
import sys

import klayout.db as db

SITE_UM = 0.054

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="seam_aligner")
parser.add_argument("--cell", default="NAND2x1_ASAP7_75t_L", help="master of the instance to move")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None or not layout.has_cell(args.cell):
    sys.exit(f"move_one_site: no cell {args.top} or {args.cell} in {args.gds}")

# The lowest, then leftmost, instance of the master, so the same one moves on every run
master = layout.cell(args.cell).cell_index()
instances = [instance for instance in top.each_inst() if instance.cell_index == master]
if not instances:
    sys.exit(f"move_one_site: {args.top} holds no {args.cell}")
chosen = min(instances, key=lambda instance: (instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x))
before = chosen.dcplx_trans.disp
chosen.transform(db.DCplxTrans(db.DVector(SITE_UM, 0)))
after = chosen.dcplx_trans.disp

layout.write(args.out)
print(f"move_one_site: {args.cell} at ({before.x:.3f} {before.y:.3f}) moved to ({after.x:.3f} {after.y:.3f}) um, "
      f"written to {args.out}")
