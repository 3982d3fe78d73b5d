#!/usr/bin/env python3
"""Check that every clock pin of a synthesized ECP5 netlist comes from a clock input or a clock primitive."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Clock pins of every cell type that has one
CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"],
    "TRELLIS_DPR16X4": ["WCK"],
    "DP16KD": ["CLKA", "CLKB"],
    "PDPW16KD": ["CLKW", "CLKR"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "IDDRX1F": ["SCLK"],
    "IDDRX2F": ["SCLK", "ECLK"],
    "IDDR71B": ["SCLK", "ECLK"],
    "ODDRX1F": ["SCLK"],
    "ODDRX2F": ["SCLK", "ECLK"],
    "ODDR71B": ["SCLK", "ECLK"],
    "OSHX2A": ["SCLK", "ECLK"],
    "IOLOGIC": ["CLK", "ECLK"],
    "SIOLOGIC": ["CLK"],
    "EHXPLLL": ["CLKI", "CLKFB"],
    "ECLKSYNCB": ["ECLKI"],
    "ECLKBRIDGECS": ["CLK0", "CLK1"],
    "CLKDIVF": ["CLKI"],
    "DCCA": ["CLKI"],
    "DCSC": ["CLK0", "CLK1"],
    "DDRDLLA": ["CLK"],
}

# Outputs that may drive a clock pin
CLOCK_SOURCES = {
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"},
    "ECLKSYNCB": {"ECLKO"},
    "ECLKBRIDGECS": {"ECSOUT"},
    "CLKDIVF": {"CDIVX"},
    "DCCA": {"CLKO"},
    "DCSC": {"DCSOUT"},
    "OSCG": {"OSC"},
}

# Input buffers: pad pin and output pin
BUFFERS = {
    "TRELLIS_IO": ("B", "O"),
    "IB": ("I", "O"),
    "BB": ("B", "O"),
    "ILVDS": ("A", "Z"),
}

# Cell types without a clock pin
UNCLOCKED = {
    "LUT4", "PFUMX", "L6MUX21", "CCU2C", "VHI", "VLO", "$scopeinfo", "$_TBUF_", "OSCG", "GSR", "SGSR", "PUR",
    "DELAYF", "DELAYG", "USRMCLK", "JTAGG", "INV", "TRELLIS_IO", "IB", "OB", "BB", "OBZ", "ILVDS", "OLVDS",
}


def clock_ports(lpf_path):
    ports = set()
    with open(lpf_path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+PORT\s+"([^"]+)"', line)
            if match:
                ports.add(match.group(1))
    return ports


def top_module(netlist):
    tops = [name for name, module in netlist.get("modules", {}).items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        raise ValueError("expected one top module, found %d" % len(tops))
    return tops[0], netlist["modules"][tops[0]]


def net_names(module):
    best = {}
    for name, net in module.get("netnames", {}).items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            label = name if len(bits) == 1 else "%s[%d]" % (name, index)
            rank = (net.get("hide_name", 0), name.count("."), len(name))
            if bit not in best or rank < best[bit][0]:
                best[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in best.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True, help="constraints whose FREQUENCY PORT lines name the clock inputs")
    parser.add_argument("netlist", help="yosys JSON netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            netlist = json.load(handle)
        top, module = top_module(netlist)
        inputs = clock_ports(arguments.lpf)
    except (OSError, ValueError) as error:
        print("clock_check: FAIL, %s" % error)
        return 1
    if not inputs:
        print("clock_check: FAIL, no FREQUENCY PORT in %s" % arguments.lpf)
        return 1

    # Drivers of every bit
    driver = {}
    for name, port in module.get("ports", {}).items():
        for index, bit in enumerate(port["bits"]):
            driver[bit] = ("port", name, port["direction"], index)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            print("clock_check: FAIL, cell %s (%s) has no port directions" % (name, cell["type"]))
            return 1
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = ("cell", name, cell["type"], pin)
    names = net_names(module)

    # Every clock pin
    checked = 0
    tied = 0
    per_type = defaultdict(int)
    nets = {}
    offending = defaultdict(list)
    unknown = set()

    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in CLOCK_PINS:
            if kind not in UNCLOCKED:
                unknown.add(kind)
            continue
        for pin in CLOCK_PINS[kind]:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, str):
                    tied += 1
                    continue
                checked += 1
                per_type["%s %s" % (kind, pin)] += 1
                net = names.get(bit, "$bit%d" % bit)
                source = driver.get(bit)
                if source is None:
                    reason = "undriven"
                elif source[0] == "port":
                    port_name, direction = source[1], source[2]
                    if direction == "input" and port_name in inputs:
                        reason = None
                    else:
                        reason = "%s port %s without a FREQUENCY PORT constraint" % (direction, port_name)
                else:
                    driver_name, driver_type, driver_pin = source[1], source[2], source[3]
                    reason = None
                    if driver_type in BUFFERS and driver_pin == BUFFERS[driver_type][1]:
                        pad_bits = module["cells"][driver_name]["connections"].get(BUFFERS[driver_type][0], [])
                        pad = driver.get(pad_bits[0]) if pad_bits else None
                        if not (pad and pad[0] == "port" and pad[1] in inputs):
                            reason = "buffer %s %s on a pad that is not a constrained clock input" % (driver_type, driver_name)
                    elif driver_pin not in CLOCK_SOURCES.get(driver_type, set()):
                        reason = "%s %s pin %s" % (driver_type, driver_name, driver_pin)
                if reason is None:
                    nets.setdefault(net, [source, 0])[1] += 1
                else:
                    offending[(net, reason)].append("%s %s pin %s" % (kind, name, pin))

    # Report
    print("clock_check: %s, top %s" % (arguments.netlist, top))
    print("%-28s %8s" % ("cell and clock pin", "pins"))
    for key in sorted(per_type):
        print("%-28s %8d" % (key, per_type[key]))
    print("%-36s %-48s %8s" % ("clock net", "source", "pins"))
    for net in sorted(nets):
        source, count = nets[net]
        if source[0] == "port":
            text = "input port %s" % source[1]
        else:
            text = "%s %s %s" % (source[2], source[1], source[3])
        print("%-36s %-48s %8d" % (net, text, count))

    failed = False
    for kind in sorted(unknown):
        print("clock_check: FAIL, cell type %s is not known, so its clock pins cannot be checked" % kind)
        failed = True
    for (net, reason), pins in sorted(offending.items()):
        print("clock_check: FAIL, net %s clocks %d pins (first %s) and is driven by %s"
              % (net, len(pins), pins[0], reason))
        failed = True
    if checked == 0:
        print("clock_check: FAIL, no clock pin found")
        failed = True

    print("clock_check: %d clock pins checked on %d nets, %d tied to a constant, %d offending nets"
          % (checked, len(nets) + len(offending), tied, len(offending)))
    if failed:
        print("clock_check: FAIL")
        return 1
    print("clock_check: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, TypeError, IndexError) as error:
        print("clock_check: FAIL, netlist not in the expected form (%r)" % error)
        sys.exit(1)
