"""Plants one deliberate fault in a copy of a GDS: a Metal1 pin shape of one
standard cell moved by 1 nm, off the kit's 5 nm grid.

Run with the Python that has klayout.db.
"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--cell", default="sg13g2_inv_1")
parser.add_argument("--layer", default="8/2")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
cell = layout.cell(args.cell)
number, datatype = (int(part) for part in args.layer.split("/"))
layer = layout.find_layer(number, datatype)
if cell is None or layer is None:
    sys.exit(f"offgrid_pin: no cell {args.cell} or layer {args.layer} in {args.source}")
shapes = [shape for shape in cell.shapes(layer).each() if not shape.is_text()]
if not shapes:
    sys.exit(f"offgrid_pin: {args.cell} has no shape on {args.layer}")
shapes[0].transform(db.Trans(1, 0))
layout.write(args.out)
print(f"offgrid_pin: one {args.layer} shape of {args.cell} moved by 1 nm")
