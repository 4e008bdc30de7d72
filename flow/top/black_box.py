import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a GDS cell that holds only a macro's outline, from its LEF.")
parser.add_argument("--lef", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

if not os.path.isfile(args.lef):
    sys.exit(f"missing input {args.lef}")

# The kit ships no layout of its SRAMs. The stream takes this cell in place of the LEF abstract, so the macro
# stays a black box with its outline on the boundary layer, and sign-off judges it by its LEF pins.
text = open(args.lef).read()
macro = re.search(rf"^\s*MACRO\s+{re.escape(args.cell)}\s*$(.*?)^\s*END\s+{re.escape(args.cell)}\s*$", text, re.M | re.S)
if not macro:
    sys.exit(f"no macro {args.cell} in {args.lef}")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
if not size:
    sys.exit(f"no size for {args.cell} in {args.lef}")
width, height = (float(value) for value in size.groups())

layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell(args.cell)
boundary = layout.layer(100, 0)
cell.shapes(boundary).insert(db.DBox(0, 0, width, height))
layout.write(args.out)
print(f"{args.out}: {args.cell} outline {width} x {height} um")
