import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, whose layer map is used")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout and stay empty")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# READ THE DEF
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# The abstracts from the LEF are cleared and the kit's layouts read in under the same names; vias stay.
abstracts = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
for cell in abstracts:
    cell.clear()
for gds in args.cells:
    layout.read(gds)
missing = sorted(cell.name for cell in abstracts if cell.is_empty() and cell.name not in args.empty)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# WRITE
# Only what the top cell uses is written, so the kit's unused cells stay out.
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(args.top).copy_tree(top)
streamed.write(args.output)
print(f"wrote {args.output}: {len(abstracts)} cells, {len(args.empty)} kept empty")
