#!/usr/bin/env python3
"""Router2 congestion heatmap of one iteration summed by the unit that holds most cells of each tile."""

import re
import sys

from placement_picture import UNITS


def unit_of(name):
    for label, pattern, _ in UNITS:
        if pattern.search(name):
            return label
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_by_unit.py PLACEMENT.tsv heat_congestion_by_coordinate_N.csv")
    tiles = {}
    for line in open(sys.argv[1]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", fields[1])
        if match:
            counts = tiles.setdefault((int(match.group(1)), int(match.group(2))), {})
            label = unit_of(fields[0])
            counts[label] = counts.get(label, 0) + 1
    if not tiles:
        sys.exit("congestion_by_unit: no placed cells in " + sys.argv[1])

    totals = {}
    overall = 0
    for x, row in enumerate(open(sys.argv[2])):
        for y, value in enumerate(v for v in row.strip().split(",") if v != ""):
            value = int(value)
            if not value:
                continue
            counts = tiles.get((x, y))
            label = max(counts, key=counts.get) if counts else "routing only"
            totals[label] = totals.get(label, 0) + value
            overall += value
    if not overall:
        sys.exit("congestion_by_unit: the heatmap is empty")
    for label, value in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"{value:8d} {100.0 * value / overall:5.1f}%  {label}")
    print(f"{overall:8d} 100.0%  total")


if __name__ == "__main__":
    main()
