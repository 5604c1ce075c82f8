"""Merge a routed DEF with the layouts of its cells into one GDS."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
# Leaf cells of the SRAM bit kit carry no shapes of their own.
parser.add_argument("--allow-empty", default=r"RM_IHPSG13_\dP_BITKIT_")
args = parser.parse_args()

# DEF with the kit's layer map
# Pins go to datatype 2 and their labels to 25, as the kit's decks read them.
# The LEF files are named by full path, since a technology file counts them
# from the DEF's folder.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = args.lef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.top} not found in {args.def_file}")

# Cells from their own layouts
# The abstracts from LEF are emptied and every layout overwrites its cell,
# so a cell that two files hold is drawn once.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    print(f"gds: reading {path}")
    layout.read(path, merge)

# Top tree alone
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty)
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.name != args.top and not allowed.match(cell.name)]
for name in missing:
    print(f"gds: cell {name} has no layout")
orphans = [cell.name for cell in result.each_cell()
           if cell.name != args.top and cell.parent_cells() == 0]
for name in orphans:
    print(f"gds: cell {name} is not placed")

result.write(args.out)
print(f"gds: wrote {args.out}, {result.cells()} cells")
sys.exit(1 if missing or orphans else 0)
