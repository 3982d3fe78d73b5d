#!/usr/bin/env python3
"""Check that every cell type of a synthesized netlist has a simulation model."""

import argparse
import collections
import json
import re
import sys

# yosys writes no Verilog for these, so they need no model
NOT_WRITTEN = {"$scopeinfo"}


def top_module(netlist):
    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")
    return netlist["modules"][tops[0]]


def defined_modules(paths):
    names = set()
    pattern = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_$][\w$]*)", re.MULTILINE)
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as source:
            names.update(name.lstrip("\\") for name in pattern.findall(source.read()))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="yosys JSON netlist")
    parser.add_argument("models", nargs="+", help="Verilog files of the cell models")
    args = parser.parse_args()

    try:
        with open(args.json, encoding="utf-8") as source:
            top = top_module(json.load(source))
        models = defined_modules(args.models)
    except (OSError, ValueError, KeyError) as error:
        print(f"netlist_cells: FAIL, {error}")
        return 1

    types = collections.Counter(cell["type"] for cell in top["cells"].values())
    if not types:
        print("netlist_cells: FAIL, the netlist has no cells")
        return 1

    missing = sorted(kind for kind in types if kind not in models and kind not in NOT_WRITTEN)
    for kind in missing:
        print(f"FAIL, cell type {kind} ({types[kind]} cells) has no model in the file list")
    covered = sum(count for kind, count in types.items() if kind not in missing)
    print(f"netlist_cells: {len(types)} cell types, {covered} of {sum(types.values())} cells "
          f"with a model or not written, {len(missing)} type(s) without a model")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
