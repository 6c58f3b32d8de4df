#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one placed cell moved, for the mask check's selftest.")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--cell", required=True, help="the instance of this cell lowest and then furthest west moves")
parser.add_argument("--dx", type=float, required=True, help="um east")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
master = layout.cell(args.cell)
if top is None or master is None:
    sys.exit(f"{args.input} has no cell {args.top if top is None else args.cell}")
instances = [inst for inst in top.each_inst() if inst.cell_index == master.cell_index()]
if not instances:
    sys.exit(f"{args.top} places no {args.cell}")
moved = min(instances, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
before = moved.trans.disp
moved.transform(db.Trans(round(args.dx / layout.dbu), 0))
layout.write(args.output)
print(f"moved {args.cell} at ({before.x}, {before.y}) dbu by {args.dx} um east, wrote {args.output}")
