#!/usr/bin/env python3
"""Counts router1's arc routings per net, and its ripped-up wires per tile, from nextpnr-ecp5 --debug output."""

import argparse
import re
import sys
from collections import Counter

ARC = re.compile(r"^Routing arc \d+ on net (\S+) \(")
RIPUP = re.compile(r"^\s+ripup wire X(\d+)/Y(\d+)/")
PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|")


def write(path, counts, tiles, ripups, first, progress, total):
    with open(path, "w") as report:
        report.write("counted from: %s\n" % (first or "no progress line"))
        report.write("last progress: %s\n" % (progress or "no progress line"))
        report.write("arc routings %d\n" % total)
        report.write("ripped-up wires %d\n" % ripups)
        for net, count in sorted(counts.items(), key=lambda item: -item[1]):
            report.write("%d\t%s\n" % (count, net))
        report.write("ripped-up wires per tile\n")
        for (x, y), count in sorted(tiles.items(), key=lambda item: -item[1]):
            report.write("%d\tX%d/Y%d\n" % (count, x, y))


def main():
    parser = argparse.ArgumentParser(
        description="nextpnr-ecp5 --debug ... 2>&1 | router1_arcs.py COUNTS.tsv "
                    "(nextpnr logs on stderr)")
    parser.add_argument("counts")
    parser.add_argument("--after", type=int, default=None,
                        help="count only from the first progress line with at most this many arcs left")
    args = parser.parse_args()

    counts = Counter()
    tiles = Counter()
    total = 0
    ripups = 0
    lines = 0
    last_iteration = 0
    counting = args.after is None
    first = None if args.after is not None else "start of routing"
    progress = None
    for line in sys.stdin:
        if line.startswith("Routing arc"):
            match = ARC.match(line)
            if not match:
                sys.exit("router1_arcs: cannot read: %s" % line.rstrip())
            if counting:
                counts[match.group(1)] += 1
                total += 1
        elif "ripup wire" in line:
            match = RIPUP.match(line)
            if match and counting:
                tiles[(int(match.group(1)), int(match.group(2)))] += 1
                ripups += 1
        elif line.startswith("Info:"):
            match = PROGRESS.match(line)
            if not match:
                continue
            iteration, left = int(match.group(1)), int(match.group(2))
            # router1 prints its line before the arc of that iteration
            if not counting and left <= args.after:
                counting = True
                first = line.rstrip()
            progress = line.rstrip()
            last_iteration = iteration
            lines += 1
            # every 20,000 arcs, so a stopped run leaves its counts
            if lines % 20 == 0:
                write(args.counts, counts, tiles, ripups, first, progress, total)
    if not total:
        sys.exit("router1_arcs: no arc counted, was nextpnr run with --debug and its stderr read?")
    if args.after is None and abs(total - last_iteration) > 1000:
        sys.exit("router1_arcs: %d arcs counted, but router1 reached iteration %d" % (total, last_iteration))
    write(args.counts, counts, tiles, ripups, first, progress, total)


if __name__ == "__main__":
    main()
