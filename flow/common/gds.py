import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="regular expression for black boxes that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.tech, *args.lef, *args.gds]:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

# CELL LAYOUTS
cells = db.Layout()
for path in args.gds:
    cells.read(path)
cell_names = {cell.name for cell in cells.each_cell()}

# DEF
# LEF paths are given in full, because the technology file counts its own from the DEF's folder.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layouts = [cells]
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CHECK
# Every placed cell must have come from the cell layouts, not from its LEF abstract.
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
allowed = re.compile(args.allow_empty) if args.allow_empty else None
lef_only = sorted(
    name for name in placed
    if name not in cell_names and not name.startswith("VIA") and not (allowed and allowed.fullmatch(name))
)
empty = sorted(name for name in placed if name in cell_names and layout.cell(layout.cell_by_name(name)).is_empty())
if lef_only or empty:
    sys.exit(f"cells without a layout: {' '.join(lef_only + empty)}")

layout.write(args.out)
print(f"{args.out}: {len(placed)} cell types, {top.child_instances()} instances")
