#!/usr/bin/env python3
"""Connections that differ between two flat netlists of one module.

    netlist_diff.py OLD.v NEW.v [--spares PREFIX]

Prints each instance pin whose net changed (old net, new net), the
instances only in one of them, and the spare cells used and left by kind.
Fails on an instance added or removed, or when nothing changed.
"""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^\s)]*)\s*\)")


def connections(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    cells = {}
    pins = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in PIN.findall(body):
            pins[(name, pin)] = net.lstrip("\\") or "-"
    if not cells:
        sys.exit(f"netlist_diff: no instances in {path}")
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--spares", default="spare_")
    args = parser.parse_args()

    old_cells, old_pins = connections(args.old)
    new_cells, new_pins = connections(args.new)
    failed = False

    for name in sorted(set(old_cells) ^ set(new_cells)):
        side = "removed" if name in old_cells else "added"
        print(f"instance {side}: {name}")
        failed = True
    for name in sorted(set(old_cells) & set(new_cells)):
        if old_cells[name] != new_cells[name]:
            print(f"instance resized: {name} {old_cells[name]} -> {new_cells[name]}")
            failed = True

    changed = []
    for key in sorted(set(old_pins) | set(new_pins)):
        before, after = old_pins.get(key, "-"), new_pins.get(key, "-")
        if before != after:
            changed.append((key, before, after))
    print(f"{'instance/pin':<44} {'1.2 net':<28} new net")
    for (name, pin), before, after in changed:
        print(f"{name + '/' + pin:<44} {before:<28} {after}")

    used = {name for (name, _), _, _ in changed if name.startswith(args.spares)}
    kinds = Counter()
    left = Counter()
    for name, cell in new_cells.items():
        if name.startswith(args.spares):
            kind = re.sub(r"^sg13g2_|_\d+$", "", cell)
            (kinds if name in used else left)[kind] += 1
    print("spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print("spares left by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))
    print(f"netlist-diff: {len(changed)} connections changed, {len(used)} spares used")
    if not changed:
        print("netlist-diff: FAIL (nothing changed)")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
