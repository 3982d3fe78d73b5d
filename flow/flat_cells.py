#!/usr/bin/env python3
"""LUTs and flip-flops of a flattened netlist by instance path, from the cell names."""

import argparse
import json
import re
import sys
from collections import Counter

LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2}


def instance_path(cell_name, depth):
    # yosys names a flattened cell after a net beside it, so its instance path
    # is the name without the last part, with array indices folded
    parts = re.split(r"\.(?![^\[]*\])", cell_name.lstrip("\\"))[:-1]
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in parts]
    return ".".join(parts[:depth]) or "(top)"


def count(path, depth):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"flat_cells: FAIL, cannot read {path}: {error}")
        sys.exit(1)
    tops = [body for body in modules.values() if body.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"flat_cells: FAIL, {len(tops)} top modules in {path}")
        sys.exit(1)
    for name, cell in tops[0]["cells"].items():
        if cell["type"] in modules and "blackbox" not in modules[cell["type"]].get("attributes", {}):
            print(f"flat_cells: FAIL, {path} is not flat ({name} is a {cell['type']})")
            sys.exit(1)
    luts, flops = Counter(), Counter()
    for name, cell in tops[0]["cells"].items():
        unit = instance_path(name, depth)
        if cell["type"] in LUT_WEIGHT:
            luts[unit] += LUT_WEIGHT[cell["type"]]
        elif cell["type"] == "TRELLIS_FF":
            flops[unit] += 1
    return luts, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="netlist of synth_ecp5 with flattening")
    parser.add_argument("after", nargs="?", help="a second netlist, printed beside the first with the difference")
    parser.add_argument("--depth", type=int, default=3, help="instance levels kept in a path")
    args = parser.parse_args()

    results = [count(args.before, args.depth)]
    if args.after:
        results.append(count(args.after, args.depth))
    paths = sorted(set().union(*(set(luts) | set(flops) for luts, flops in results)))

    heading = f"{'Instance path':<48} {'LUTs':>7} {'FF':>7}"
    if args.after:
        heading += f" {'LUTs':>7} {'FF':>7} {'dLUTs':>7} {'dFF':>7}"
    print(heading)
    totals = [Counter() for _ in results]
    for path in paths:
        line = f"{path:<48}"
        for (luts, flops), total in zip(results, totals):
            line += f" {luts[path]:>7} {flops[path]:>7}"
            total["luts"] += luts[path]
            total["ff"] += flops[path]
        if args.after:
            changed = (results[1][0][path] - results[0][0][path], results[1][1][path] - results[0][1][path])
            if changed == (0, 0):
                continue
            line += f" {changed[0]:>7} {changed[1]:>7}"
        print(line)
    line = f"{'Whole design':<48}" + "".join(f" {total['luts']:>7} {total['ff']:>7}" for total in totals)
    if args.after:
        line += f" {totals[1]['luts'] - totals[0]['luts']:>7} {totals[1]['ff'] - totals[0]['ff']:>7}"
    print(line)


if __name__ == "__main__":
    main()
