"""Shapes added and removed per layer in the top's own wiring between two GDS files."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from base_digest import DEFAULT_LYP, DigestError, kit_names, read_gds


def geometry(shape):
    """A shape as a box, path, polygon or text object, tagged with its kind."""
    if shape.is_box():
        return "B", shape.box
    if shape.is_path():
        return "P", shape.path
    if shape.is_polygon() or shape.is_simple_polygon():
        return "Y", shape.polygon
    if shape.is_text():
        return "T", shape.text
    raise DigestError(f"shape of an unknown kind: {shape}")


def shape_key(kind, item):
    if kind == "T":
        trans = item.trans
        return f"T {item.string!r} {trans.rot} {int(trans.is_mirror())} {trans.disp.x},{trans.disp.y}"
    return f"{kind} {item}"


def via_shapes(layout, cell, trans, found):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            kind, item = geometry(shape)
            found.append(((info.layer, info.datatype), kind, item.transformed(trans)))
    for inst in cell.each_inst():
        for placement in inst.cell_inst.each_cplx_trans():
            via_shapes(layout, inst.cell, trans * placement, found)


def top_shapes(path, top_name):
    """Per (layer, datatype): a count of the top's own shapes and those of its VIA_ cells."""
    layout, top = read_gds(path, top_name)
    found = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)].extend(shape_key(*geometry(shape)) for shape in top.shapes(index).each())

    # Via cells
    # Each is expanded once and its shapes are moved to every placement.
    vias = {}
    for inst in top.each_inst():
        if not inst.cell.name.startswith("VIA_"):
            continue
        if inst.cell_index not in vias:
            vias[inst.cell_index] = []
            via_shapes(layout, inst.cell, db.ICplxTrans(), vias[inst.cell_index])
        for placement in inst.cell_inst.each_cplx_trans():
            for layer, kind, item in vias[inst.cell_index]:
                found[layer].append(shape_key(kind, item.transformed(placement)))
    return {layer: Counter(keys) for layer, keys in found.items()}


def allowed_layers(specs, names):
    """--allow entries as (layer, datatype or None): Metal1, Metal1.pin, 8 or 8/2."""
    by_name = defaultdict(set)
    for (layer, datatype), name in names.items():
        by_name[name.split(".")[0]].add((layer, None))
        by_name[name].add((layer, datatype))
    allowed = set()
    for spec in specs:
        match = re.fullmatch(r"(\d+)(?:/(\d+))?", spec)
        if match:
            allowed.add((int(match[1]), int(match[2]) if match[2] else None))
        elif spec in by_name:
            allowed |= by_name[spec]
        else:
            raise DigestError(f"--allow {spec}: no such layer in the kit's layer table")
    return allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="+", default=[], metavar="LAYER")
    parser.add_argument("--lyp", default=DEFAULT_LYP)
    args = parser.parse_args()

    try:
        names = kit_names(args.lyp)
        allowed = allowed_layers(args.allow, names)
        old = top_shapes(args.old, args.top)
        new = top_shapes(args.new, args.top)
    except DigestError as error:
        print(f"layer-diff: FAIL ({error})")
        return 2

    print(f"{'layer':<8} {'name':<22} {'old':>9} {'new':>9} {'added':>8} {'removed':>8}  verdict")
    changed, refused = [], []
    for layer in sorted(set(old) | set(new)):
        before, after = old.get(layer, Counter()), new.get(layer, Counter())
        added = sum((after - before).values())
        removed = sum((before - after).values())
        label = f"{layer[0]}/{layer[1]}"
        name = names.get(layer, "-")
        verdict = "same"
        if added or removed:
            changed.append(f"{label} {name}")
            if (layer[0], None) in allowed or layer in allowed:
                verdict = "changed, allowed"
            else:
                verdict = "CHANGED, not allowed"
                refused.append(f"{label} {name}")
        print(f"{label:<8} {name:<22} {sum(before.values()):>9} {sum(after.values()):>9} {added:>8} {removed:>8}  {verdict}")

    if refused:
        print(f"layer-diff: FAIL (changed outside --allow: {', '.join(refused)})")
        return 1
    if changed:
        print(f"layer-diff: PASS ({len(changed)} layers changed, all allowed: {', '.join(changed)})")
    else:
        print("layer-diff: PASS (no layer changed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
