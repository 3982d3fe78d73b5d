#!/usr/bin/env python3
"""Counts router1's arc routings per net from nextpnr-ecp5 --debug output on stdin."""

import re
import sys
from collections import Counter

ARC = re.compile(r"^Routing arc \d+ on net (\S+) \(")
PROGRESS = re.compile(r"^Info:\s+(\d+) \|")


def write(path, counts, progress, total):
    with open(path, "w") as report:
        report.write(progress + "\n")
        report.write("arc routings %d\n" % total)
        for net, count in sorted(counts.items(), key=lambda item: -item[1]):
            report.write("%d\t%s\n" % (count, net))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: nextpnr-ecp5 --debug ... | router1_arcs.py COUNTS.tsv")
    counts = Counter()
    total = 0
    progress = "no progress line"
    lines = 0
    for line in sys.stdin:
        if line.startswith("Routing arc"):
            match = ARC.match(line)
            if match:
                counts[match.group(1)] += 1
                total += 1
        elif PROGRESS.match(line):
            progress = line.rstrip()
            lines += 1
            # every 20,000 arcs, so a stopped run leaves its counts
            if lines % 20 == 0:
                write(sys.argv[1], counts, progress, total)
    if not total:
        sys.exit("router1_arcs: no arc routed, was nextpnr run with --debug?")
    write(sys.argv[1], counts, progress, total)


if __name__ == "__main__":
    main()
