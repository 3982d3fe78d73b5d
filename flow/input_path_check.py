#!/usr/bin/env python3
"""Longest routed path from an input's I/O cell into the fabric, against its budget, from nextpnr-ecp5's SDF."""

import argparse
import re
import sys
from collections import defaultdict

from io_register_check import CheckError, list_table

TITLE = "Input paths through the fabric"

# Ports of an input's I/O cells that lead into the fabric without a register:
# the pad buffer itself, and the delayed input of the I/O logic cell
START_PORTS = {"O", "INDD"}

INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) \(([^)]*)\) \(([^)]*)\)\)")
OTHER_CHECK = re.compile(r"\((?:WIDTH|PERIOD) \((?:posedge|negedge) \S+\) \([^)]*\)\)")
STRUCTURE = re.compile(r"\((DELAYFILE|DELAY|ABSOLUTE|TIMINGCHECK|CELL)"
                       r"|\((SDFVERSION|DESIGN|VENDOR|PROGRAM|CELLTYPE) \"[^\"]*\"\)"
                       r"|\(DIVIDER /\)|\(INSTANCE ?\S*\)|\)")
TIMESCALE = re.compile(r"\(TIMESCALE (1|10|100)(ps|ns)\)")


def read_budgets(path):
    """Budget in ns and capture clock per port."""
    with open(path) as handle:
        rows = list_table(handle.read().splitlines(), TITLE)
    header = rows[0]
    for name in ("Port", "Clock", "Longest path"):
        if name not in header:
            raise CheckError(f"list-table '{TITLE}' has no column '{name}'")
    budgets = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"row '{row[0]}' has {len(row)} cells, the header {len(header)}")
        port = re.fullmatch(r"``([^`]+)``", row[header.index("Port")].strip())
        clock = re.fullmatch(r"``([^`]+)``", row[header.index("Clock")].strip())
        limit = re.fullmatch(r"([0-9]+\.[0-9]+) ns", row[header.index("Longest path")].strip())
        if not (port and clock and limit):
            raise CheckError(f"cannot read the row '{' | '.join(row)}'")
        budgets[port.group(1)] = (clock.group(1), float(limit.group(1)))
    return budgets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin(text):
    # the port name never holds a slash, an instance name may
    cell, _, port = unescape(text).rpartition("/")
    if not cell or not port:
        raise CheckError(f"cannot split '{text}' into a cell and a port")
    return cell, port


def largest(*triples):
    values = []
    for triple in triples:
        parts = triple.split(":")
        if len(parts) != 3:
            raise CheckError(f"cannot read the delay '({triple})'")
        values += [float(part) for part in parts if part != ""]
    if not values:
        raise CheckError("a delay without a value")
    return max(values)


class Delays:
    def __init__(self, path):
        self.wires = defaultdict(list)
        self.arcs = defaultdict(list)
        self.outputs = set()
        self.setups = {}
        self.clock_sources = {}
        self.cell_types = {}
        scale = None
        cell = None
        cell_type = None

        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, start=1):
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                found = INTERCONNECT.fullmatch(text)
                if found:
                    source, sink = pin(found.group(1)), pin(found.group(2))
                    delay = largest(found.group(3), found.group(4))
                    self.wires[source].append((sink, delay))
                    if "CLK" in sink[1] or sink[1] == "WCK":
                        self.clock_sources[sink] = source[0]
                    continue
                found = IOPATH.fullmatch(text)
                if found:
                    if cell is None:
                        raise CheckError(f"{path}:{number}: IOPATH outside a cell")
                    output = (cell, unescape(found.group(2)))
                    self.arcs[(cell, unescape(found.group(1)))].append((output, largest(found.group(3), found.group(4))))
                    self.outputs.add(output)
                    continue
                found = SETUPHOLD.fullmatch(text)
                if found:
                    if cell is None:
                        raise CheckError(f"{path}:{number}: SETUPHOLD outside a cell")
                    key = (cell, unescape(found.group(1)))
                    setup = largest(found.group(4))
                    if key not in self.setups or setup > self.setups[key][0]:
                        self.setups[key] = (setup, found.group(2), unescape(found.group(3)))
                    continue
                if OTHER_CHECK.fullmatch(text):
                    continue
                found = TIMESCALE.fullmatch(text)
                if found:
                    scale = int(found.group(1)) * (0.001 if found.group(2) == "ps" else 1.0)
                    continue
                found = re.fullmatch(r"\(CELLTYPE \"([^\"]*)\"\)", text)
                if found:
                    cell_type = found.group(1)
                    continue
                found = re.fullmatch(r"\(INSTANCE ?(\S*)\)", text)
                if found:
                    cell = unescape(found.group(1)) or None
                    if cell:
                        self.cell_types[cell] = cell_type
                    continue
                if STRUCTURE.fullmatch(text):
                    continue
                raise CheckError(f"{path}:{number}: cannot read '{text}'")

        if scale is None:
            raise CheckError(f"{path} has no TIMESCALE")
        if not self.wires:
            raise CheckError(f"{path} has no INTERCONNECT delays, so no routed net can be followed")
        self.scale = scale

    def clock_of(self, cell, clock_port):
        driver = self.clock_sources.get((cell, clock_port))
        if driver is None:
            return None
        return re.sub(r"^\$(gbuf|glbnet)\$|\$TRELLIS_IO_IN$", "", driver)

    def longest(self, port):
        """Worst arrival at each register input reached from the port's I/O cells, with the path to it."""
        pad = f"{port}$tr_io"
        logic = f"{port}$tr_io$IOL"
        if pad not in self.cell_types:
            raise CheckError(f"{port}: no I/O buffer {pad} in the SDF")
        starts = []
        for cell in (pad, logic):
            for start_port in START_PORTS:
                for sink, delay in self.wires.get((cell, start_port), []):
                    if sink[0] not in (pad, logic):
                        starts.append((cell, start_port))
                        break
        if not starts:
            raise CheckError(f"{port}: its I/O cells feed no fabric cell")

        # the cone of every pin reached, then its arrivals in topological order
        edges = defaultdict(list)
        seen = set(starts)
        stack = list(starts)
        while stack:
            node = stack.pop()
            if node in self.wires:
                following = [(target, delay, "routing") for target, delay in self.wires[node]
                             if target[0] not in (pad, logic)]
            else:
                following = [(target, delay, "logic") for target, delay in self.arcs.get(node, [])]
                if not following and node not in self.setups and node not in self.outputs:
                    raise CheckError(f"{port}: the path reaches {node[0]}.{node[1]}, "
                                     f"which has no setup check and no path through the cell")
            for target, delay, kind in following:
                edges[node].append((target, delay, kind))
                if target not in seen:
                    seen.add(target)
                    stack.append(target)

        waiting = defaultdict(int)
        for node in edges:
            for target, _, _ in edges[node]:
                waiting[target] += 1
        arrival = {node: (0.0, None, None, None) for node in starts}
        ready = list(starts)
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            for target, delay, kind in edges.get(node, []):
                time = arrival[node][0] + delay
                if target not in arrival or time > arrival[target][0]:
                    arrival[target] = (time, node, delay, kind)
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        if done != len(seen):
            raise CheckError(f"{port}: {len(seen) - done} pins of its cone lie on a combinational loop")

        ends = []
        for node in seen:
            if node not in self.setups:
                continue
            setup, edge, clock_port = self.setups[node]
            ends.append((arrival[node][0] + setup, node, setup, edge, self.clock_of(node[0], clock_port)))
        if not ends:
            raise CheckError(f"{port}: no register input in its cone")
        return ends, arrival



def path_to(arrival, node):
    steps = []
    while arrival[node][1] is not None:
        time, previous, delay, kind = arrival[node]
        steps.append((kind, delay, time, previous, node))
        node = previous
    return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="document with the list-table '" + TITLE + "'")
    parser.add_argument("--sdf", required=True, help="SDF that nextpnr-ecp5 wrote for the routed design")
    args = parser.parse_args()

    failures = []
    try:
        budgets = read_budgets(args.table)
        delays = Delays(args.sdf)
        for port, (clock, limit) in sorted(budgets.items()):
            ends, arrival = delays.longest(port)
            scale = delays.scale
            time, node, setup, _, _ = max(ends, key=lambda end: end[0])
            figure = time * scale
            print(f"input path {port}: {figure:.2f} ns from its I/O cell to {node[0]}.{node[1]} "
                  f"against {limit:.2f} ns, {'met' if figure <= limit else 'OVER'}")
            for kind, delay, total, source, sink in path_to(arrival, node):
                print(f"  {kind:>8} {delay * scale:5.2f} {total * scale:5.2f}  "
                      f"{source[0]}.{source[1]} -> {sink[0]}.{sink[1]}")
            print(f"  {'setup':>8} {setup * scale:5.2f} {figure:5.2f}  {node[0]}.{node[1]}")
            clocks = sorted({str(end[4]) for end in ends})
            print(f"  {len(ends)} register inputs reached, clocked by {', '.join(clocks)}")

            if figure > limit:
                failures.append(f"{port}: {figure:.2f} ns, over its budget of {limit:.2f} ns")
            for _, (cell, pin_name), _, edge, end_clock in ends:
                if end_clock != clock or edge != "posedge":
                    failures.append(f"{port}: reaches {cell}.{pin_name} on {edge} {end_clock}, not on posedge {clock}")
    except (OSError, CheckError) as error:
        failures.append(f"cannot measure: {error}")

    for failure in failures:
        print(f"FAIL, {failure}")
    print(f"input-path-check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
