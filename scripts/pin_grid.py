"""Metal1 pin shapes of a GDS on the kit's 5 nm grid, outside the kit's SRAMs.

    pin_grid.py GDS --top NAME [--layer 8/2] [--grid 0.005] [--kit-prefix RM_IHPSG13_]

Every shape of the layer in the top's tree must have its corners on the
grid, except those inside the kit's SRAM macros, which are counted apart.
"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--layer", default="8/2")
parser.add_argument("--grid", type=float, default=0.005)
parser.add_argument("--kit-prefix", default="RM_IHPSG13_")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"pin-grid: FAIL (cannot read {args.gds}: {error})")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"pin-grid: FAIL (no cell {args.top} in {args.gds})")
number, datatype = (int(part) for part in args.layer.split("/"))
layer = layout.find_layer(number, datatype)
if layer is None:
    sys.exit(f"pin-grid: FAIL (no layer {args.layer} in {args.gds})")
step = round(args.grid / layout.dbu)

own = own_off = kit = kit_off = 0
example = None
walk = top.begin_shapes_rec(layer)
while not walk.at_end():
    inside_kit = any(layout.cell(element.cell_inst().cell_index).name.startswith(args.kit_prefix)
                     for element in walk.path()) or walk.cell().name.startswith(args.kit_prefix)
    shape = walk.shape()
    if shape.is_text():
        points = [walk.trans() * db.Point(shape.text.x, shape.text.y)]
    else:
        points = list(shape.polygon.transformed(walk.trans()).each_point_hull())
    off = any(point.x % step or point.y % step for point in points)
    if inside_kit:
        kit += 1
        kit_off += off
    else:
        own += 1
        own_off += off
        if off and example is None:
            example = (walk.cell().name, points[0].x * layout.dbu, points[0].y * layout.dbu)
    walk.next()

print(f"pin-grid: {own} shapes of {args.layer} outside the kit's SRAMs, {own_off} off the {args.grid * 1000:g} nm grid")
print(f"pin-grid: {kit} shapes inside the kit's SRAMs, {kit_off} off the grid (the kit's own drawing, not judged)")
if own == 0:
    print("pin-grid: FAIL (no shape of the layer outside the kit's SRAMs)")
    sys.exit(1)
if own_off:
    cell, x, y = example
    print(f"pin-grid: FAIL ({own_off} shapes off the grid, first in {cell} at {x:.3f}, {y:.3f})")
    sys.exit(1)
print("pin-grid: PASS")
