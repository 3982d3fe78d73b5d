#!/usr/bin/env python3
"""Unit bands and block RAM rows of a placement dump, for the floorplan tables."""

import re
import sys

# unit groups of the floorplan, first match wins
UNITS = [
    ("Lane receivers 0 to 7", re.compile(r"^receiver\[[0-7]\]\.")),
    ("Lane receivers 8 to 15", re.compile(r"^receiver\[([89]|1[0-5])\]\.")),
    ("Lane registers, left", re.compile(r"^lane_bus\[0\]")),
    ("Lane registers, right", re.compile(r"^lane_bus\[1\]")),
    ("Trace capture and SDRAM controller", re.compile(r"^trace|^controller|^sdram_pins|^resets\.sdram")),
    ("Framers and member FIFOs", re.compile(r"^core\.member\[\d+\]\.(framer|fifo|realign)")),
    ("Deskew buffers", re.compile(r"^core\.member\[\d+\]\.deskew")),
    ("Overhead decoders, resequencers and crossbar", re.compile(r"^core\.member\[\d+\]\.overhead|\.resequencer|^core\.crossbar")),
    ("Group readers", re.compile(r"^core\.group\[\d+\]\.reader")),
    ("Demappers and client FIFOs", re.compile(r"^core\.group\[\d+\]\.(demapper|fifo|status)")),
    ("Client transmitters", re.compile(r"^transmit\.client")),
    ("Lane scheduler", re.compile(r"^transmit\.scheduler")),
    ("Lane transmitters", re.compile(r"^transmit\.lane")),
    ("Right elastic FIFO", re.compile(r"^right_elastic")),
    ("Tx registers", re.compile(r"^transmit\.registers")),
    ("Registers, bridge and resets", re.compile(r"^core\.registers|^registers|^bridge|^resets|^aligned_sync")),
]
RAM_ROW_BLOCKS = 52


def unit_of(name):
    for label, pattern in UNITS:
        if pattern.search(name):
            return label
    return None


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    if len(sys.argv) != 2:
        print("usage: placement_bands.py PLACEMENT.tsv")
        return 1
    cells = {}
    other = 0
    rams = {}
    for line in open(sys.argv[1]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", fields[1])
        if not match:
            continue
        x, y, bel = int(match.group(1)), int(match.group(2)), match.group(3)
        if bel.startswith("EBR"):
            rams.setdefault(y, []).append((x, fields[0]))
        elif bel.startswith("SLICE"):
            label = unit_of(fields[0])
            if label:
                cells.setdefault(label, []).append((x, y))
            else:
                other += 1
    if not cells or not rams:
        print("placement_bands: no placed slices or block RAMs in %s" % sys.argv[1])
        return 1

    print("unit\tcells\tX 10-90%\tY 10-90%")
    for label, _ in UNITS:
        placed = cells.get(label, [])
        if not placed:
            print("%s\t0\t-\t-" % label)
            continue
        xs = [x for x, _ in placed]
        ys = [y for _, y in placed]
        print("%s\t%d\t%d to %d\t%d to %d" % (label, len(placed), percentile(xs, 0.1), percentile(xs, 0.9),
                                                 percentile(ys, 0.1), percentile(ys, 0.9)))
    print("other\t%d" % other)

    print()
    print("row\tused\tblocks")
    for y in sorted(rams):
        owners = {}
        for x, name in rams[y]:
            owner = re.sub(r"\.(block|ram|sram_storage|storage|words)\b.*$", "", name)
            owner = re.sub(r"^core\.member\[\d+\]\.deskew$", "deskew", owner)
            owners.setdefault(owner, []).append(x)
        print("Y %d\t%d of %d" % (y, len(rams[y]), RAM_ROW_BLOCKS))
        for owner, xs in sorted(owners.items(), key=lambda item: min(item[1])):
            print("\t%d\t%s\tX %d to %d" % (len(xs), owner, min(xs), max(xs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
