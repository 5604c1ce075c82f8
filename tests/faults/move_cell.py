"""Plants one deliberate fault in a copy of a top's GDS: one standard cell moved by a placement site.

Run with the Python that has klayout.db. Without --cell, the instance is the
middle one, by name, of the top's logic cells.
"""

import argparse
import sys

import klayout.db as db

SITE_UM = 0.48


class NotPlanted(Exception):
    pass


def instance_name(inst):
    names = [value for value in inst.properties().values() if isinstance(value, str)]
    return names[0] if names else None


def pick(top, name):
    cells = []
    for inst in top.each_inst():
        master = inst.cell.name
        if not master.startswith("sg13g2_") or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cells.append((instance_name(inst) or "", inst))
    if not cells:
        raise NotPlanted("the top places no standard cell")
    if name is None:
        cells.sort(key=lambda entry: entry[0])
        return cells[len(cells) // 2]
    for entry in cells:
        if entry[0] == name:
            return entry
    raise NotPlanted(f"no standard cell {name} in the top")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", help="instance name, as in the DEF")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.input)
        top = layout.cell(args.top)
        if top is None:
            raise NotPlanted(f"no cell {args.top}")
        name, inst = pick(top, args.cell)
    except (RuntimeError, NotPlanted) as error:
        print(f"move_cell: not planted in {args.input}: {error}", file=sys.stderr)
        return 1

    step = round(SITE_UM / layout.dbu)
    before = inst.trans.disp
    inst.transform(db.Trans(step, 0))
    if inst.trans.disp == before:
        print(f"move_cell: not planted in {args.input}: {name} did not move", file=sys.stderr)
        return 1
    layout.write(args.output)
    print(f"move_cell: {name} ({inst.cell.name}) moved from {before.x * layout.dbu:.2f},{before.y * layout.dbu:.2f} "
          f"by {SITE_UM} um in x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
