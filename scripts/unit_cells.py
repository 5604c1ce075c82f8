#!/usr/bin/env python3
"""Cells and power of the top's units, from a netlist, a DEF and a power table.

    unit_cells.py cells NETLIST.v|DESIGN.def [--csv OUT]
    unit_cells.py power INSTANCES.tsv [--def DESIGN.def] [--csv OUT]

A cell belongs to the unit (u_name) that starts its instance name. Cells that
the layout adds carry no unit: a buffer or repair cell is given the unit that
most of its neighbours on its nets belong to, clock buffers count as the clock
tree, spare cells (spare_*) count as spares, and fill, tap, decap and antenna
cells are left out. Partitions and SRAM macros are listed as their own rows.
"""

import argparse
import collections
import csv
import re
import sys

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)|FILLER|TAP")
CLOCK = re.compile(r"^(clkbuf|clkload|cts)|clock_leaf|clock_registers")
UNIT = re.compile(r"^\\?(u_[A-Za-z0-9_]+)\.")
SPARE = re.compile(r"^spare_")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def read_verilog(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}
    in_top = False
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) in keywords:
                continue
            cells[match.group(2)] = match.group(1)
    if not cells:
        sys.exit(f"unit_cells: no cell instance found in {path}")
    return cells, {}


def read_def(path):
    cells = {}
    nets = collections.defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components" and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    words = words[2:]
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    if match.group(1) != "PIN" and net is not None:
                        nets[net].append(match.group(1).replace("\\", ""))
                if line.rstrip().endswith(";"):
                    net = None
    if not cells:
        sys.exit(f"unit_cells: no COMPONENTS section in {path}")
    return cells, nets


def classify(cells, nets):
    """Unit of every cell that counts, with unnamed cells given their neighbours' unit."""
    units = {}
    for name, master in cells.items():
        if PHYSICAL.search(master) or PHYSICAL.search(name):
            continue
        if master == "ncc_correlator" or master.startswith("RM_IHPSG13"):
            units[name] = "macro " + master
            continue
        if SPARE.match(name):
            units[name] = "spares"
            continue
        unit = unit_of(name)
        if unit is None and CLOCK.search(name):
            unit = "clock tree"
        units[name] = unit
    neighbours = collections.defaultdict(set)
    for members in nets.values():
        if len(members) > 64:
            continue
        for member in members:
            if member in units and units[member] is None:
                neighbours[member].update(members)
    for _ in range(20):
        changed = False
        for name in [n for n, u in units.items() if u is None]:
            votes = collections.Counter(units.get(other) for other in neighbours[name])
            votes = [(count, unit) for unit, count in votes.items()
                     if unit and not unit.startswith("macro") and unit != "clock tree"]
            if votes:
                units[name] = max(votes)[1]
                changed = True
        if not changed:
            break
    for name, unit in units.items():
        if unit is None:
            units[name] = "top glue"
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cells", "power"])
    parser.add_argument("source")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--csv")
    args = parser.parse_args()

    rows = collections.defaultdict(lambda: [0, 0.0])
    if args.kind == "cells":
        cells, nets = read_def(args.source) if args.source.endswith(".def") else read_verilog(args.source)
        units = classify(cells, nets)
        for name, unit in units.items():
            rows[unit][0] += 1
    else:
        units = None
        if args.def_path:
            cells, nets = read_def(args.def_path)
            units = classify(cells, nets)
        with open(args.source) as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader)
            try:
                name_at = header.index("instance")
                total_at = header.index("total_w")
            except ValueError:
                sys.exit(f"unit_cells: {args.source} has no instance and total columns: {header}")
            for fields in reader:
                name = fields[name_at].replace("\\", "")
                if PHYSICAL.search(fields[header.index("cell")]):
                    continue
                unit = units.get(name) if units else unit_of(name)
                if unit is None:
                    unit = unit_of(name) or "top glue"
                rows[unit][0] += 1
                rows[unit][1] += float(fields[total_at])

    order = sorted(rows, key=lambda unit: (unit.startswith("macro"), -rows[unit][0]))
    total = [sum(rows[u][0] for u in rows if not u.startswith("macro")), sum(rows[u][1] for u in rows)]
    out = csv.writer(open(args.csv, "w", newline="") if args.csv else sys.stdout)
    out.writerow(["unit", "cells", "power_mw"])
    for unit in order:
        out.writerow([unit, rows[unit][0], f"{rows[unit][1] * 1e3:.3f}" if args.kind == "power" else ""])
    out.writerow(["top cells without macros", total[0], f"{total[1] * 1e3:.3f}" if args.kind == "power" else ""])


if __name__ == "__main__":
    main()
