#!/usr/bin/env python3
"""Iteration and router time at which each nextpnr log's router1 first has no more than N arcs left."""

import re
import sys

PROGRESS = re.compile(r"Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|")
START = re.compile(r"Info: Routing (\d+) arcs\.")


def read(path):
    start = None
    points = []
    for line in open(path):
        match = START.match(line)
        if match:
            start = int(match.group(1))
        match = PROGRESS.match(line)
        if match:
            iteration, ripup, plain, left, seconds = match.groups()
            points.append((int(iteration), int(ripup), int(left), float(seconds)))
    if start is None:
        sys.exit("router1_progress: %s has no router1 start line" % path)
    return start, points


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: router1_progress.py STEP nextpnr.log [nextpnr.log ...]")
    step = int(sys.argv[1])
    runs = [read(path) for path in sys.argv[2:]]
    for path, (start, points) in zip(sys.argv[2:], runs):
        last = points[-1] if points else (0, 0, start, 0.0)
        print("%s: %d arcs to route, last line iteration %d, %d left, %.0f s" % (path, start, last[0], last[2], last[3]))
    print("arcs left  " + "  ".join("%24s" % ("run %d: iteration, s" % (index + 1)) for index in range(len(runs))))
    top = max(start for start, _ in runs)
    for level in range(top - top % step, -1, -step):
        cells = []
        for start, points in runs:
            hit = next((point for point in points if point[2] <= level), None)
            cells.append("%24s" % ("%d, %.0f" % (hit[0], hit[3]) if hit else "-"))
        if any(cell.strip() != "-" for cell in cells):
            print("%9d  " % level + "  ".join(cells))


if __name__ == "__main__":
    main()
