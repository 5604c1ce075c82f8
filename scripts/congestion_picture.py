#!/usr/bin/env python3
"""Picture of a global route's congestion over its placed DEF, as a binary PPM.

    congestion_picture.py DESIGN.def CONGESTION.rpt OUT.ppm LEF... [--band NAME:Y0:Y1]...

Macros and partitions are grey boxes and cells dim dots, as in
spare_picture.py. Each gcell edge over its adjusted capacity is a square,
orange up to 150 % of that capacity and red above. For each band of y the
edges over, the tracks over and the worst usage are printed.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_picture import lef_sizes, read_def  # noqa: E402


def read_congestion(path):
    edges = []
    capacity = usage = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match[1]), int(match[2])
                continue
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if capacity is None:
                    sys.exit(f"congestion_picture: {path} gives a box without its capacity")
                edges.append((capacity, usage, *map(float, match.groups())))
                capacity = usage = None
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--band", action="append", default=[])
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    units, die, cells = read_def(args.def_path)
    edges = read_congestion(args.report)
    if not Path(args.report).stat().st_size:
        sys.exit(f"congestion_picture: {args.report} is empty")

    x0, y0, x1, y1 = (value / units for value in die)
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = (16, 16, 32)

    def pixel(x, y):
        column = min(args.width - 1, max(0, int((x - x0) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - y0) * scale)))
        return row, column

    for name, master, x, y, orient in cells:
        x, y = x / units, y / units
        if master in sizes and (master.startswith("RM_IHPSG13") or sizes[master][1] > 20):
            width, tall = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, tall = tall, width
            top, left = pixel(x, y + tall)
            bottom, right = pixel(x + width, y)
            image[top:bottom + 1, left:right + 1] = (90, 90, 100)
            image[top:bottom + 1, [left, right]] = (200, 200, 210)
            image[[top, bottom], left:right + 1] = (200, 200, 210)
            continue
        row, column = pixel(x, y)
        image[row, column] = numpy.minimum(image[row, column].astype(int) + (50, 70, 110), 255)

    for capacity, usage, ex0, ey0, ex1, ey1 in edges:
        top, left = pixel(ex0, ey1)
        bottom, right = pixel(ex1, ey0)
        ratio = usage / capacity if capacity else float("inf")
        colour = (255, 150, 0) if ratio <= 1.5 else (255, 30, 30)
        image[top:max(bottom, top + 1) + 1, left:max(right, left + 1) + 1] = colour

    with open(args.out, "wb") as handle:
        handle.write(f"P6 {args.width} {height} 255\n".encode())
        handle.write(image.tobytes())
    print(f"congestion: {len(edges)} gcell edges over the adjusted capacity, "
          f"{sum(usage - capacity for capacity, usage, *_ in edges)} tracks over")
    for band in args.band:
        name, low, high = band.split(":")
        chosen = [edge for edge in edges if float(low) <= (edge[3] + edge[5]) / 2 < float(high)]
        worst = max((usage / capacity if capacity else float("inf") for capacity, usage, *_ in chosen), default=0.0)
        print(f"congestion {name} y {float(low):.2f} to {float(high):.2f}: {len(chosen)} edges, "
              f"{sum(usage - capacity for capacity, usage, *_ in chosen)} tracks over, worst {100 * worst:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
