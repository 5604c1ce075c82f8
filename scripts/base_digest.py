"""Digest of a GDS file's base layers, to hold a metal-only revision to its release."""

import argparse
import hashlib
import os
import re
import sys
import time
from collections import defaultdict

import klayout.db as db

DEFAULT_MAP = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map")
DEFAULT_LYP = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# Kit layers over Metal1 that the map does not hold
OVER_METAL1 = ("MIM", "Vmim", "Passiv", "dfpad", "Polimide")

DIGEST_LINE = re.compile(r"^(\d+)/(\d+) +(\S+) +(\d+) +([0-9a-f]{64})$")


class DigestError(Exception):
    pass


# Kit layers

def kit_names(lyp_path):
    try:
        with open(lyp_path) as handle:
            text = handle.read()
    except OSError as error:
        raise DigestError(f"cannot read the kit's layer table: {error}")
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = map(int, source.split("/"))
        names.setdefault((layer, datatype), name)
    if not names:
        raise DigestError(f"no layers in {lyp_path}")
    return names


def metal_stack(map_path, names):
    """Layer numbers from Metal1 upwards: the map's routing layers and the kit's layers over them."""
    try:
        with open(map_path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise DigestError(f"cannot read the layer map: {error}")
    numbers = set()
    for line in lines:
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[0] not in ("NAME", "COMP", "DIEAREA"):
            numbers.add(int(words[2]))
    if 8 not in numbers:
        raise DigestError(f"{map_path} has no Metal1 (8)")
    for (layer, _), name in names.items():
        if name.split(".")[0] in OVER_METAL1:
            numbers.add(layer)
    return numbers


def layer_name(names, layer, datatype):
    return names.get((layer, datatype), "-")


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise DigestError(f"{path} has no cell {top_name}")
    return layout, top


# Geometry hashing

def sha(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def shape_text(shape):
    if shape.is_text():
        text = shape.text
        trans = text.trans
        return f"T {text.string!r} {trans.rot} {int(trans.is_mirror())} {trans.disp.x},{trans.disp.y}"
    if shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
        return str(shape.polygon)
    if shape.is_edge():
        return f"E {shape.edge}"
    raise DigestError(f"shape of an unknown kind: {shape}")


def placement_text(trans):
    return f"{trans.angle:g} {int(trans.is_mirror())} {trans.mag:g} {trans.disp.x},{trans.disp.y}"


def layer_digests(layout, top, layers):
    """Per layer index: (flat shape count, hash) of the top's tree.

    Each cell's own shapes are hashed once per layer. A cell's hash then
    combines them with its children's hashes on that layer, each with the
    sorted placements (arrays expanded) of the children that carry it.
    Children that hold nothing on a layer drop out of its hash, so the vias
    and routing of the metal layers never reach it.
    """
    tree = set(top.called_cells()) | {top.cell_index()}
    cells = [index for index in layout.each_cell_bottom_up() if index in tree]

    # Placements of every child, once
    placements = {}
    for index in cells:
        grouped = defaultdict(list)
        for inst in layout.cell(index).each_inst():
            grouped[inst.cell_index].extend(placement_text(trans) for trans in inst.cell_inst.each_cplx_trans())
        for child in grouped:
            grouped[child].sort()
        placements[index] = {child: (sha(texts), len(texts), texts) for child, texts in grouped.items()}

    results = {}
    for layer in layers:
        counts, hashes = {}, {}
        for index in cells:
            cell = layout.cell(index)
            own = sorted(shape_text(shape) for shape in cell.shapes(layer).each())
            count = len(own)
            by_hash = defaultdict(list)
            for child, (_, number, _) in placements[index].items():
                if counts.get(child):
                    by_hash[hashes[child]].append(child)
                    count += number * counts[child]
            entries = []
            for child_hash, children in by_hash.items():
                # Children with equal geometry on this layer are pooled, so a
                # swap between such cells leaves the hash alone.
                if len(children) == 1:
                    digest, number, _ = placements[index][children[0]]
                else:
                    texts = sorted(text for child in children for text in placements[index][child][2])
                    digest, number = sha(texts), len(texts)
                entries.append(f"{child_hash} {digest} {number}")
            counts[index] = count
            hashes[index] = sha([f"own {sha(own)} {len(own)}"] + sorted(entries)) if count else None
        results[layer] = (counts[top.cell_index()], hashes[top.cell_index()])
    return results


def base_layers(layout, stack):
    return {index: layout.get_info(index) for index in layout.layer_indexes()
            if layout.get_info(index).layer not in stack}


def compute(path, top_name, names, stack):
    layout, top = read_gds(path, top_name)
    layers = base_layers(layout, stack)
    digests = layer_digests(layout, top, list(layers))
    result = {}
    for index, info in layers.items():
        count, digest = digests[index]
        if count:
            result[(info.layer, info.datatype)] = (count, digest)
    return result


# Digest file

def write_digest(path, gds, top_name, source, names, stack):
    result = compute(gds, top_name, names, stack)
    if not result:
        raise DigestError(f"{gds} has no shapes on a base layer")
    listed = [f"{layer}/{datatype} {layer_name(names, layer, datatype)}" for layer, datatype in sorted(result)]
    header = [
        f"# Base-layer digest of {top_name}, generated by scripts/base_digest.py (do not edit)",
        f"# Source: {source}",
        f"# Top: {top_name}",
        "# The base layers are the layers of the GDS below Metal1. The routing layers",
        "# of the kit's layer map (Metal1 to TopMetal2 and Via1 to TopVia2, every",
        "# datatype) are left out, as are MIM, Vmim, Passiv, dfpad and Polimide. The",
        "# marker layers that the cells carry are in. Each hash covers the top's",
        "# whole tree, macros and partitions included, and the shape count is that",
        "# of the flat layout.",
        "# Layers in:",
    ] + [f"#   {entry}" for entry in listed] + ["# layer/datatype name shapes sha256"]
    body = [f"{layer}/{datatype} {layer_name(names, layer, datatype)} {count} {digest}"
            for (layer, datatype), (count, digest) in sorted(result.items())]
    with open(path, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    for line in body:
        print(line)
    print(f"base-digest: wrote {path}, {len(body)} layers")


def read_digest(path, top_name):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DigestError(f"cannot read {path}: {error}")
    entries, top_seen = {}, None
    for number, line in enumerate(lines, 1):
        if line.startswith("# Top: "):
            top_seen = line[len("# Top: "):].strip()
        if line.startswith("#") or not line.strip():
            continue
        match = DIGEST_LINE.match(line)
        if not match:
            raise DigestError(f"{path}:{number}: unparsed line: {line}")
        entries[(int(match[1]), int(match[2]))] = (int(match[4]), match[5])
    if top_seen != top_name:
        raise DigestError(f"{path} is the digest of {top_seen}, not {top_name}")
    if not entries:
        raise DigestError(f"{path} holds no layer")
    return entries


def check_digest(path, gds, top_name, names, stack):
    expected = read_digest(path, top_name)
    found = compute(gds, top_name, names, stack)
    failed = []
    keys = sorted(set(expected) | set(found))
    for key in keys:
        label = f"{key[0]}/{key[1]} {layer_name(names, *key)}"
        if key not in found:
            verdict = f"FAIL, missing in {gds} ({expected[key][0]} shapes in the digest)"
        elif key not in expected:
            verdict = f"FAIL, not in the digest ({found[key][0]} shapes in the GDS)"
        elif found[key] != expected[key]:
            verdict = f"FAIL, geometry differs ({expected[key][0]} shapes in the digest, {found[key][0]} in the GDS)"
        else:
            verdict = f"same, {found[key][0]} shapes"
        if verdict.startswith("FAIL"):
            failed.append(label)
        print(f"{label}: {verdict}")
    return failed, len(keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", nargs=2, metavar=("DIGEST", "GDS"))
    mode.add_argument("--check", nargs=2, metavar=("DIGEST", "GDS"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", help="where the GDS of --write comes from, for the header")
    parser.add_argument("--map", default=DEFAULT_MAP)
    parser.add_argument("--lyp", default=DEFAULT_LYP)
    args = parser.parse_args()
    if args.write and not args.source:
        parser.error("--write needs --source")

    start = time.time()
    try:
        names = kit_names(args.lyp)
        stack = metal_stack(args.map, names)
        if args.write:
            write_digest(*args.write, args.top, args.source, names, stack)
            return 0
        failed, total = check_digest(*args.check, args.top, names, stack)
    except DigestError as error:
        print(f"base-digest: FAIL ({error})")
        return 2
    elapsed = time.time() - start
    if failed:
        verb = "differs" if len(failed) == 1 else "differ"
        print(f"base-digest: FAIL ({len(failed)} of {total} layers {verb} from {args.check[0]}: {', '.join(failed)})")
        return 1
    print(f"base-digest: PASS ({total} layers of {args.check[1]} match {args.check[0]}, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
