#!/usr/bin/env python3
"""Picture of a metal-only change, as a binary PPM.

    eco_picture.py DESIGN.def NETS.txt SPARES.txt OUT.ppm LEF... [--registers PREFIX]

The window holds the changed nets' wiring with a margin. Cells are dim
boxes, free spare cells dark red, used spare cells yellow and the changed
registers cyan; the new wiring is drawn by layer (Metal2 green, Metal3
magenta, Metal4 orange). A DEF without wiring on the listed nets fails.
"""

import argparse
import re
import sys

import numpy

LAYER_COLOURS = {"Metal1": (120, 160, 255), "Metal2": (60, 230, 60), "Metal3": (255, 60, 255),
                 "Metal4": (255, 160, 30)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def names(path):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def read_def(path, nets):
    """Units, placed cells and the wire segments of the given nets."""
    units, cells, segments = None, [], []
    section = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                         text)
                        if match:
                            name, master, x, y, orient = match.groups()
                            cells.append((name, master, float(x), float(y), orient))
                    elif text.split()[1] in nets:
                        segments.extend(wire_segments(text))
    if units is None or not cells:
        sys.exit(f"eco_picture: {path} gives no units or placed components")
    return units, cells, segments


def wire_segments(text):
    """Straight pieces of a regular net's routing: layer, x0, y0, x1, y1."""
    pieces = []
    for part in re.split(r"\+ ROUTED|NEW", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            last = points[-1] if points else (None, None)
            points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
        for start, end in zip(points, points[1:]):
            pieces.append((layer, *start, *end))
        if len(points) == 1:
            pieces.append((layer, *points[0], *points[0]))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("nets")
    parser.add_argument("spares")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--registers", default="u_ring.error_count")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--margin", type=float, default=30.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    units, cells, segments = read_def(args.def_path, names(args.nets))
    used = names(args.spares)
    if not segments:
        sys.exit(f"eco_picture: no wiring of the nets in {args.nets} in {args.def_path}")

    xs = [value for s in segments for value in (s[1], s[3])]
    ys = [value for s in segments for value in (s[2], s[4])]
    margin = args.margin * units
    x0, x1, y0, y1 = min(xs) - margin, max(xs) + margin, min(ys) - margin, max(ys) + margin
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = (16, 16, 32)

    def pixel(x, y):
        column = min(args.width - 1, max(0, int((x - x0) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - y0) * scale)))
        return row, column

    def box(x, y, width, tall, colour, fill):
        top, left = pixel(x, y + tall)
        bottom, right = pixel(x + width, y)
        if fill:
            image[top:bottom + 1, left:right + 1] = colour
        else:
            image[top:bottom + 1, [left, right]] = colour
            image[[top, bottom], left:right + 1] = colour

    registers = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        width, tall = (value * units for value in sizes[master])
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        if x + width < x0 or x > x1 or y + tall < y0 or y > y1:
            continue
        plain = name.replace("\\", "")
        if name in used:
            box(x, y, width, tall, (255, 230, 0), True)
        elif plain.startswith(args.registers):
            box(x, y, width, tall, (0, 220, 230), True)
            registers += 1
        elif plain.startswith("spare_"):
            box(x, y, width, tall, (150, 30, 30), True)
        else:
            box(x, y, width, tall, (55, 60, 85), False)

    for layer, ax, ay, bx, by in segments:
        colour = LAYER_COLOURS.get(layer, (255, 255, 255))
        top, left = pixel(min(ax, bx), max(ay, by))
        bottom, right = pixel(max(ax, bx), min(ay, by))
        image[top - 1:bottom + 2, left - 1:right + 2] = colour

    with open(args.out, "wb") as handle:
        handle.write(f"P6 {args.width} {height} 255\n".encode())
        handle.write(image.tobytes())
    print(f"eco_picture: {len(segments)} wire pieces, {len(used)} used spares, {registers} registers, "
          f"window {(x1 - x0) / units:.0f} x {(y1 - y0) / units:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
