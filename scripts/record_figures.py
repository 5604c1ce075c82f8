#!/usr/bin/env python3
"""Writes the recorded figures of runs/signoff.csv from sign-off reports."""

import argparse
import csv
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+", help="configurations whose rows are written again")
    parser.add_argument("--record", default="runs/signoff.csv")
    parser.add_argument("--reports", default="build/signoff")
    args = parser.parse_args()

    record = Path(args.record)
    with record.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record-figures: {record} has no name,figure,value header")

    # The record keeps its figures; only their values are taken again.
    for name in args.names:
        report = Path(args.reports) / name / "report.json"
        try:
            figures = json.loads(report.read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"record-figures: no figures in {report}: {error}")
        listed = [row for row in rows[1:] if row[0] == name]
        if not listed:
            sys.exit(f"record-figures: {record} lists no figure of {name}")
        for row in listed:
            if row[1] not in figures:
                sys.exit(f"record-figures: {report} has no figure {row[1]}")
            row[2] = format(figures[row[1]], "g")
            print(f"{name},{row[1]},{row[2]}")

    with record.open("w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)


if __name__ == "__main__":
    main()
