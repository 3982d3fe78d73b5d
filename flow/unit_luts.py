#!/usr/bin/env python3
"""LUTs, flip-flops and block RAMs per unit, from a synthesis that keeps the hierarchy."""

import argparse
import json
import sys
from collections import Counter

# Rows of the LUT table in the budgets: name, count, and the modules whose
# cells count to the row. The first module must have exactly count instances.
ROWS = [
    ("Lane receiver and word aligner", 16, ["lane_receiver", "ddr_input"]),
    ("Member framer, overhead decoder and member FIFO", 16, ["member_framer", "member_overhead"]),
    ("Deskew buffer controller with parity", 16, ["deskew_buffer"]),
    ("Group reader, resequencer with resize control, and a quarter of the crossbar", 4,
     ["group_resequencer", "group_reader", "column_crossbar"]),
    ("GMP demapper, client FIFO and rate NCO", 4, ["gmp_demapper", "client_fifo", "client_transmitter"]),
    ("Client lane transmitter, with the shared lane scheduler spread over 16", 16,
     ["lane_transmitter", "lane_scheduler", "tx_core", "right_lane_elastic", "ddr_output"]),
    ("Host bridge, registers and counters", 1,
     ["core_registers", "counter_bank", "peak_store", "register_master", "usb_bridge", "lane_registers", "tx_registers"]),
    ("Group read address multiplexers and status (core glue)", 1, ["vcat_core"]),
    ("Trace capture and SDRAM controller", 1,
     ["trace_capture", "trace_packer", "trace_writer", "trace_control", "trace_readback",
      "sdram_controller", "sdram_io"]),
    ("Clocks, resets, lane monitors, reverse overhead and top glue", 1,
     ["armidale_top", "clock_plan", "reset_plan", "clock_divider", "lane_monitor", "reverse_overhead"]),
]

# Instances that count to a row by their parent and module. The member
# FIFOs and realign pulses sit in the core's member loop, and the status
# crossings in its group loop.
BY_PARENT = {
    ("vcat_core", "async_fifo"): "Member framer, overhead decoder and member FIFO",
    ("vcat_core", "sync_pulse"): "Member framer, overhead decoder and member FIFO",
    ("vcat_core", "bundle_crossing"): "GMP demapper, client FIFO and rate NCO",
}

# Parts that count to the row of the module that instantiates them
PARTS = {
    "async_fifo", "bundle_crossing", "client_buffer", "clock_activity", "clock_gate", "clock_gate_check",
    "crc8", "domain_reset", "rate_window", "register_crossing", "reset_branch", "sdram_timer",
    "right_bank_reset", "sram_2kx9", "sram_512x36", "sram_512x36_pipelined", "sync_bit", "sync_pulse",
}

# Primitives: LUTs they count for, and the other columns
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2}
COUNTED = {"TRELLIS_FF": "ff", "DP16KD": "bram", "MULT18X18D": "mult", "TRELLIS_DPR16X4": "dpram"}
OTHER_PRIMITIVES = {
    "TRELLIS_IO", "IB", "OB", "BB", "OBZ", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "DELAYF", "DELAYG",
    "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "EHXPLLL", "DCCA", "DCSC", "DQSBUFM", "OSCG", "GSR", "SGSR",
    "PFUMX", "L6MUX21", "IOLOGIC", "SIOLOGIC", "TRELLIS_SLICE", "TRELLIS_RAMW", "DCUA", "EXTREFB",
}


def fail(message):
    print(f"unit_luts: FAIL, {message}")
    sys.exit(1)


def base_name(module):
    # $paramod\name\PARAM=... or $paramod$hash\name
    if module.startswith("$paramod"):
        return module.split("\\")[1]
    return module.lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="netlist of synth_ecp5 -noflatten")
    parser.add_argument("--top", default="armidale_top")
    parser.add_argument("--modules", action="store_true", help="also print each mapped module with its parts")
    args = parser.parse_args()

    try:
        with open(args.json) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.json}: {error}")

    row_of = {}
    for name, _count, members in ROWS:
        for module in members:
            row_of[module] = name
    known = set(row_of) | PARTS

    netlist = {}
    for name, body in modules.items():
        attributes = body.get("attributes", {})
        if "blackbox" in attributes or "whitebox" in attributes:
            continue
        netlist[name] = body
        if base_name(name) not in known:
            fail(f"module {base_name(name)} ({name}) has no row")

    tops = [name for name in netlist if base_name(name) == args.top]
    if len(tops) != 1:
        fail(f"{len(tops)} modules named {args.top} in {args.json}")

    totals = {name: Counter() for name, _count, _members in ROWS}
    module_totals = {module: Counter() for module in row_of}
    module_totals.update({f"{base} in {parent}": Counter() for parent, base in BY_PARENT})
    instances = Counter()
    unit_instances = Counter()

    # Walk every instance path, keeping the row of the nearest mapped ancestor
    def walk(module, parent, row, unit):
        base = base_name(module)
        instances[base] += 1
        if (parent, base) in BY_PARENT:
            row, unit = BY_PARENT[(parent, base)], f"{base} in {parent}"
            unit_instances[unit] += 1
        elif base in row_of:
            row, unit = row_of[base], base
            unit_instances[unit] += 1
        elif row is None:
            fail(f"part {base} has no row above it")
        for cell in netlist[module]["cells"].values():
            kind = cell["type"]
            if kind in netlist:
                walk(kind, base, row, unit)
            elif kind in LUT_WEIGHT:
                for counts in (totals[row], module_totals[unit]):
                    counts["lut4" if kind == "LUT4" else "ccu2c"] += 1
                    counts["luts"] += LUT_WEIGHT[kind]
            elif kind in COUNTED:
                totals[row][COUNTED[kind]] += 1
                module_totals[unit][COUNTED[kind]] += 1
            elif kind not in OTHER_PRIMITIVES:
                fail(f"cell type {kind} in {base} is neither a module nor a known primitive")

    sys.setrecursionlimit(10000)
    walk(tops[0], None, None, None)

    columns = ["lut4", "ccu2c", "luts", "ff", "bram", "mult", "dpram"]
    print(f"{'Unit':<78} {'Count':>5} {'LUTs each':>9} " + " ".join(f"{c:>6}" for c in columns))
    design = Counter()
    for name, count, members in ROWS:
        if instances[members[0]] != count:
            fail(f"{members[0]} has {instances[members[0]]} instances, not the {count} of its row")
        row = totals[name]
        design.update(row)
        each = (row["luts"] + count // 2) // count
        print(f"{name:<78} {count:>5} {each:>9} " + " ".join(f"{row[c]:>6}" for c in columns))
    print(f"{'Whole design':<78} {'':>5} {'':>9} " + " ".join(f"{design[c]:>6}" for c in columns))

    if args.modules:
        print()
        print(f"{'Module, with its parts, over all instances':<78} {'Inst':>5} {'':>9} "
              + " ".join(f"{c:>6}" for c in columns))
        for module, row in module_totals.items():
            print(f"{module:<78} {unit_instances[module]:>5} {'':>9} " + " ".join(f"{row[c]:>6}" for c in columns))


if __name__ == "__main__":
    main()
