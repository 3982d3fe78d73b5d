#!/usr/bin/env python3
"""Check pin constraints against the requirements' clocks, I/O standards and bank voltages."""

import argparse
import re
import sys

from pin_plan import find_database, load_pins

# Clock targets in MHz. The lane domains run at 90 MHz from 180 MHz edge
# clocks, core at 50, transmit at 100 from a 200 MHz edge clock, SDRAM at
# 100 and the bridge at 60, as the requirements give them. The oscillator's
# 100 MHz is the board's, from the clock plan.
CLOCKS = {
    "member_l_clk": 180.0,
    "member_r_clk": 180.0,
    "lane_edge_clock[0]": 180.0,
    "lane_edge_clock[1]": 180.0,
    "lane_clock[0]": 90.0,
    "lane_clock[1]": 90.0,
    "core_clock": 50.0,
    "tx_edge_clock": 200.0,
    "tx_clock": 100.0,
    "tx_right_edge_clock": 200.0,
    "tx_right_clock": 100.0,
    "sdram_clock": 100.0,
    "usb_clk": 60.0,
    "osc_clk": 100.0,
}

# Members with their forwarded clocks, reverse overhead and client lanes with
# theirs sit on LVDS in the left and right banks at 2.5 V. SDRAM and bridge
# sit in the top and bottom banks at 3.3 V.
LVDS_PORTS = ["member_l", "member_l_clk", "member_r", "member_r_clk", "overhead_l", "overhead_r",
              "lane_l", "lane_l_clk", "lane_r", "lane_r_clk"]
SINGLE_ENDED_PREFIXES = ["sdram_", "usb_"]

RULES = {
    "lvds": ({"left", "right"}, "2.5", {"LVDS"}),
    "single_ended": ({"top", "bottom"}, "3.3", {"LVCMOS33"}),
}

# ECP5 banks by edge of the die, bank 8 being the configuration bank
SIDES = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}

# Supply that each I/O standard needs in its bank
STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3", "LVCMOS18": "1.8", "LVCMOS15": "1.5",
                  "LVCMOS12": "1.2"}

BANK_LINE = re.compile(r"BANK (\d+) VCCIO ([0-9.]+) V;")
FREQUENCY_LINE = re.compile(r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHz;")
LOCATE_LINE = re.compile(r"LOCATE COMP \"([^\"]+)\" SITE \"([^\"]+)\";")
IOBUF_LINE = re.compile(r"IOBUF PORT \"([^\"]+)\" IO_TYPE=(\w+);")


class Constraints:
    def __init__(self, path):
        self.banks = {}
        self.clocks = {}
        self.sites = {}
        self.standards = {}
        self.errors = []
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if found := BANK_LINE.fullmatch(text):
                    self.set(self.banks, int(found.group(1)), found.group(2), f"bank {found.group(1)}")
                elif found := FREQUENCY_LINE.fullmatch(text):
                    self.set(self.clocks, found.group(2), float(found.group(3)), f"clock {found.group(2)}")
                elif found := LOCATE_LINE.fullmatch(text):
                    self.set(self.sites, found.group(1), found.group(2), f"site of {found.group(1)}")
                elif found := IOBUF_LINE.fullmatch(text):
                    self.set(self.standards, found.group(1), found.group(2), f"I/O standard of {found.group(1)}")
                else:
                    self.errors.append(f"{path}:{number}: cannot read '{text}'")

    def set(self, table, key, value, what):
        if key in table:
            self.errors.append(f"{what} given twice")
        table[key] = value


def port_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def rule_of(port):
    if port in LVDS_PORTS:
        return "lvds"
    if any(port.startswith(prefix) for prefix in SINGLE_ENDED_PREFIXES):
        return "single_ended"
    return None


def check(path, pins):
    constraints = Constraints(path)
    failures = list(constraints.errors)

    # clock targets
    for name, target in sorted(CLOCKS.items()):
        value = constraints.clocks.get(name)
        if value is None:
            failures.append(f"{name}: no FREQUENCY constraint, the requirements give {target:g} MHz")
        elif abs(value - target) > 0.001:
            failures.append(f"{name}: constrained at {value:g} MHz, the requirements give {target:g} MHz")
    for name in sorted(set(constraints.clocks) - set(CLOCKS)):
        failures.append(f"{name}: FREQUENCY constraint on a clock that the requirements do not give")

    # every placed bit has a standard, and the reverse
    for bit in sorted(set(constraints.sites) ^ set(constraints.standards)):
        kind = "no IOBUF" if bit in constraints.sites else "no LOCATE"
        failures.append(f"{bit}: {kind}")

    # standard, side and supply of every bit
    seen_ports = set()
    for bit, site in sorted(constraints.sites.items()):
        port = port_of(bit)
        seen_ports.add(port)
        pin = pins.get(site)
        if pin is None:
            failures.append(f"{bit}: site {site} is not a pin of the package")
            continue
        bank = pin["bank"]
        side = SIDES.get(bank, "unknown")
        vccio = constraints.banks.get(bank)
        standard = constraints.standards.get(bit)
        if vccio is None:
            failures.append(f"{bit}: bank {bank} has no VCCIO")
        elif standard in STANDARD_VCCIO and STANDARD_VCCIO[standard] != vccio:
            failures.append(f"{bit}: {standard} in bank {bank} at {vccio} V")
        elif standard is not None and standard not in STANDARD_VCCIO:
            failures.append(f"{bit}: unknown I/O standard {standard}")

        rule = rule_of(port)
        if rule is None:
            continue
        sides, supply, standards = RULES[rule]
        if standard is not None and standard not in standards:
            failures.append(f"{bit}: {standard}, not {' or '.join(sorted(standards))}")
        if side not in sides:
            failures.append(f"{bit}: pin {site} in bank {bank} on the {side} edge, not the {' or '.join(sorted(sides))}")
        if vccio is not None and vccio != supply:
            failures.append(f"{bit}: bank {bank} at {vccio} V, not {supply} V")

    # every interface that the requirements place is in the file
    for port in LVDS_PORTS:
        if port not in seen_ports:
            failures.append(f"{port}: not placed")
    for prefix in SINGLE_ENDED_PREFIXES:
        if not any(port.startswith(prefix) for port in seen_ports):
            failures.append(f"{prefix}*: no port placed")

    placed = len(constraints.sites)
    print(f"{path}: {len(constraints.clocks)} clocks, {placed} port bits in {len(constraints.banks)} banks, "
          f"{len(failures)} fault(s)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf", nargs="+", help="LPF files to check")
    args = parser.parse_args()

    failures = []
    try:
        pins = load_pins(find_database())
        for path in args.lpf:
            failures += [f"{path}: {failure}" for failure in check(path, pins)]
    except OSError as error:
        failures.append(f"cannot read: {error}")

    for failure in failures:
        print(f"FAIL, {failure}")
    print(f"constraint-check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
