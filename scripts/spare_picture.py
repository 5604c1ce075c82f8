#!/usr/bin/env python3
"""Picture of a placed DEF with its spare cells marked, as a binary PPM.

    spare_picture.py DESIGN.def OUT.ppm LEF... [--width PIXELS] [--prefix spare_]

Macros and partitions are grey boxes, every other cell a dim dot at its
place, and each spare cell a red square; the spare count is printed. A DEF
without spare cells or components fails.
"""

import argparse
import re
import sys

import numpy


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


def read_def(path):
    units, die, cells = None, None, []
    in_components = False
    text = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    statement = " ".join(text)
                    text = []
                    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                     statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells.append((name.replace("\\", ""), master, float(x), float(y), orient))
    if units is None or die is None or not cells:
        sys.exit(f"spare_picture: {path} gives no units, die area or placed components")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    units, die, cells = read_def(args.def_path)
    x0, y0, x1, y1 = (value / units for value in die)
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = (16, 16, 32)

    def pixel(x, y):
        column = min(args.width - 1, max(0, int((x - x0) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - y0) * scale)))
        return row, column

    spares = 0
    for name, master, x, y, orient in cells:
        x, y = x / units, y / units
        if master.startswith("RM_IHPSG13") or master not in sizes or sizes[master][1] > 20:
            if master in sizes:
                width, tall = sizes[master]
                if orient in ("R90", "R270", "MXR90", "MYR90"):
                    width, tall = tall, width
                top, left = pixel(x, y + tall)
                bottom, right = pixel(x + width, y)
                image[top:bottom + 1, left:right + 1] = (110, 110, 120)
                image[top:bottom + 1, [left, right]] = (200, 200, 210)
                image[[top, bottom], left:right + 1] = (200, 200, 210)
            continue
        row, column = pixel(x, y)
        if name.startswith(args.prefix):
            continue
        image[row, column] = numpy.minimum(image[row, column].astype(int) + (70, 90, 130), 255)
    for name, master, x, y, _ in cells:
        if name.startswith(args.prefix):
            spares += 1
            row, column = pixel(x / units, y / units)
            image[max(0, row - 2):row + 3, max(0, column - 2):column + 3] = (255, 40, 40)
    if not spares:
        sys.exit(f"spare_picture: no cell of {args.def_path} starts with {args.prefix}")
    with open(args.out, "wb") as handle:
        handle.write(f"P6 {args.width} {height} 255\n".encode())
        handle.write(image.tobytes())
    print(f"spare_picture: {spares} spare cells of {len(cells)} placed cells, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
