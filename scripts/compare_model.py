#!/usr/bin/env python3
"""Top timing model against the routed top: worst slack of each interface arc,
both sides timed by flow/scripts/model_compare.tcl at one corner."""

import sys

TOLERANCE_NS = 0.010


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path} line {number} does not parse: {line.strip()}")
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not slacks:
        raise ValueError(f"{path} holds no arc")
    return slacks


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 3 != 1:
        print("usage: compare_model.py CORNER ROUTED MODEL [CORNER ROUTED MODEL]...", file=sys.stderr)
        return 2
    failures = 0
    print(f"{'corner':6} {'arc':28} {'check':5} {'routed':>9} {'model':>9} {'model-routed':>12}")
    for corner, routed_file, model_file in zip(*[iter(sys.argv[1:])] * 3):
        routed = read(routed_file)
        model = read(model_file)
        for key in sorted(set(routed) | set(model)):
            if key not in routed or key not in model:
                print(f"FAIL {corner} {key[0]} {key[1]}: timed on one side only")
                failures += 1
                continue
            difference = model[key] - routed[key]
            verdict = "" if abs(difference) <= TOLERANCE_NS else "  FAIL"
            failures += bool(verdict)
            print(f"{corner:6} {key[0]:28} {key[1]:5} {routed[key]:9.4f} {model[key]:9.4f} {difference:12.4f}{verdict}")
    print(f"model-compare: {'PASS' if not failures else f'FAIL ({failures})'} (within {TOLERANCE_NS} ns)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
