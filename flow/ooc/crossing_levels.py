#!/usr/bin/env python3
"""Logic levels on register-to-register paths between units of a synthesized ECP5 netlist."""

import argparse
import json
import re
import sys

SEQUENTIAL_INPUTS = {
    "TRELLIS_FF": ["DI", "M", "CE", "LSR"],
    "TRELLIS_DPR16X4": ["DI", "WAD", "WRE"],
}
SEQUENTIAL_OUTPUTS = {
    "TRELLIS_FF": ["Q"],
}
CLOCK_PIN = {"TRELLIS_FF": "CLK", "TRELLIS_DPR16X4": "WCK", "DP16KD": "CLKB"}


def fail(message):
    print(f"crossing_levels: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON written by synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True,
                        help="clock net whose registers are checked (repeatable)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=REGEX",
                        help="instances whose path matches REGEX form one block, named by NAME "
                             "with the match's groups (\\1); others are a block each")
    parser.add_argument("--limit", type=int, default=1, help="levels allowed between units")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")

    blocks = []
    for item in args.block:
        name, _, pattern = item.partition("=")
        if not pattern:
            fail(f"--block {item} is not NAME=REGEX")
        try:
            blocks.append((name, re.compile(pattern)))
        except re.error as error:
            fail(f"--block {item}: {error}")

    def block_of(unit):
        for name, pattern in blocks:
            match = pattern.fullmatch(unit)
            if match:
                return match.expand(name)
        return unit

    # Units and the files of their modules, from the scope cells
    unit_file = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            unit_file[name] = cell.get("attributes", {}).get("module_src", "").split(":")[0]

    # Every hierarchical name of every net bit
    bit_names = {}
    for name, net in module["netnames"].items():
        hdlname = net.get("attributes", {}).get("hdlname")
        if not hdlname:
            continue
        path = hdlname.split(" ")
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                label = name if len(bits) == 1 else f"{name}[{index}]"
                bit_names.setdefault(bit, []).append((".".join(path[:-1]), path[-1], label))

    # A register's unit is the one among its output's names whose module is
    # the file that the register came from, or else the deepest one.
    cell_unit = {}
    bit_name = {}

    def resolve(name, cell, bit):
        files = [item.split(":")[0] for item in cell.get("attributes", {}).get("src", "").split("|")]
        names = bit_names.get(bit, [])
        chosen = [entry for entry in names if unit_file.get(entry[0]) in files]
        if not chosen:
            chosen = [entry for entry in names if name.startswith(entry[0] + ".")] or names
        if not chosen:
            # No public name is left on the output, so take the instance of
            # the register's module that the names around the register point to.
            scopes = [scope for scope, path in unit_file.items() if path in files]
            prefixes = [scope for scope in (scopes or unit_file) if name.startswith(scope + ".")]
            if prefixes:
                return max(prefixes, key=len)
            pending.append((name, cell, bit, scopes))
            return None
        unit, register, label = max(chosen, key=lambda entry: entry[0].count("."))
        bit_name[bit] = label
        return unit

    def unit_of(bit):
        unit = cell_unit.get(bit)
        return None if unit is None else block_of(unit)

    pending = []
    unresolved = []

    clock_bits = set()
    for clock in args.clock:
        net = module["netnames"].get(clock)
        if net is None:
            fail(f"no clock net {clock}")
        clock_bits.update(net["bits"])

    # Drivers: combinational cells by output bit, registers as sources
    driver = {}
    source_clock = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in SEQUENTIAL_OUTPUTS or kind == "DP16KD":
            clock = connections.get(CLOCK_PIN[kind], [None])[0]
            for port, bits in connections.items():
                if directions.get(port) == "output":
                    for bit in bits:
                        source_clock[bit] = clock
                        cell_unit[bit] = resolve(name, cell, bit)
            continue
        if kind in ("LUT4", "CCU2C", "TRELLIS_DPR16X4"):
            inputs = [bit for port, bits in connections.items()
                      if directions.get(port) == "input" and port not in ("WCK", "WRE", "DI", "WAD")
                      for bit in bits if isinstance(bit, int)]
            carry = [bit for bit in connections.get("CIN", []) if isinstance(bit, int)]
            for port, bits in connections.items():
                if directions.get(port) != "output":
                    continue
                for bit in bits:
                    driver[bit] = (kind, inputs, carry)
            continue
        if kind not in ("$scopeinfo", "TRELLIS_IO", "DCCA", "EHXPLLL", "VLO", "VHI", "MULT18X18D", "ALU54B"):
            fail(f"cell {name} of unknown type {kind}")

    # Registers that lost every name (re-encoded state, merged twins) take
    # the instance of their module that most of the named registers within a
    # few levels of logic belong to.
    readers = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        if cell["type"] not in ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"):
            continue
        outputs = [bit for port, bits in cell["connections"].items()
                   if directions.get(port) == "output" for bit in bits if isinstance(bit, int)]
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input" and port not in ("CLK", "LSR", "WCK", "CLKA", "CLKB"):
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((cell, outputs))

    def nearby_units(cell, depth=3):
        found = []
        frontier = [bit for port, bits in cell["connections"].items()
                    if port not in ("CLK", "LSR") for bit in bits if isinstance(bit, int)]
        seen = set()
        for _ in range(depth):
            following = []
            for bit in frontier:
                if bit in seen:
                    continue
                seen.add(bit)
                if cell_unit.get(bit):
                    found.append(cell_unit[bit])
                    continue
                if bit in driver:
                    following.extend(driver[bit][1])
                for _, outputs in readers.get(bit, [])[:64]:
                    following.extend(outputs)
            frontier = following
        return found

    for name, cell, bit, scopes in pending:
        around = nearby_units(cell)
        votes = {scope: sum(1 for unit in around if unit == scope or unit.startswith(scope + "."))
                 for scope in scopes}
        if not votes or max(votes.values()) == 0:
            unresolved.append(name)
            continue
        cell_unit[bit] = max(votes, key=votes.get)

    # Deepest levels from each source unit's registers to a net bit
    memo = {}

    def levels(bit, clock, trail):
        key = (bit, clock)
        if key in memo:
            return memo[key]
        if bit in trail:
            fail(f"combinational loop through {bit_name.get(bit, bit)}")
        result = {}
        if bit in source_clock:
            if source_clock[bit] == clock:
                result[unit_of(bit)] = 0
        elif bit in driver:
            kind, inputs, carry = driver[bit]
            trail.add(bit)
            for source in inputs:
                for unit, depth in levels(source, clock, trail).items():
                    result[unit] = max(result.get(unit, 0), depth + 1)
            for source in carry:
                for unit, depth in levels(source, clock, trail).items():
                    result[unit] = max(result.get(unit, 0), depth)
            trail.discard(bit)
        memo[key] = result
        return result

    sys.setrecursionlimit(100000)
    checked = 0
    faults = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in SEQUENTIAL_INPUTS:
            continue
        connections = cell["connections"]
        clock = connections.get(CLOCK_PIN[kind], [None])[0]
        if clock not in clock_bits:
            continue
        output = connections["Q" if kind == "TRELLIS_FF" else "DO"][0]
        if kind != "TRELLIS_FF":
            cell_unit[output] = resolve(name, cell, output)
        sink_unit = unit_of(output)
        for port in SEQUENTIAL_INPUTS[kind]:
            for bit in connections.get(port, []):
                if not isinstance(bit, int):
                    continue
                checked += 1
                for unit, depth in levels(bit, clock, set()).items():
                    if unit is None or sink_unit is None or unit == sink_unit:
                        continue
                    if depth > args.limit:
                        faults.append((depth, unit, sink_unit, bit_name.get(output, name), port))

    print(f"crossing_levels: {checked} register inputs on {', '.join(args.clock)} checked, limit {args.limit}")
    if unresolved:
        fail(f"{len(unresolved)} registers of no known unit, the first {unresolved[0]}")
    worst = {}
    for depth, unit, sink_unit, sink, port in faults:
        key = (unit, sink_unit)
        if key not in worst or depth > worst[key][0]:
            worst[key] = (depth, sink, port)
    for (unit, sink_unit), (depth, sink, port) in sorted(worst.items(), key=lambda item: -item[1][0]):
        print(f"  {depth} levels from {unit} to {sink_unit} ({sink}.{port})")
    if faults:
        fail(f"{len(worst)} unit pairs over {args.limit} level")
    print("crossing_levels: PASS")


if __name__ == "__main__":
    main()
