#!/usr/bin/env python3
"""Check the synthesized cell counts for every unit of the design."""

import re
import sys

# Lower bounds that a unit lost in synthesis would break
MINIMUM = {
    "DP16KD": (149, "deskew buffers 16 x 8, client FIFOs 4 x 4, the counter bank and trace capture 4"),
    "MULT18X18D": (4, "rate NCOs of the four clients"),
    "LUT4": (30000, "logic of the framers, readers, resequencers and demappers"),
    "TRELLIS_FF": (20000, "pipeline and state flops"),
}

# Exact counts of the shell's primitives
EXACT = {
    "IDDRX2F": (16, "one per member lane"),
    "ODDRX2F": (18, "16 output lanes and 2 forwarded clocks"),
    "EHXPLLL": (2, "left and right PLL"),
    "CLKDIVF": (3, "two receive sides and the left transmit side"),
    "ECLKSYNCB": (4, "two receive and two transmit edge clocks"),
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilisation_check.py <yosys stat output>")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"utilisation_check: {error}")

    top = text.split("=== armidale_top ===")
    if len(top) < 2:
        sys.exit("utilisation_check: no statistics for armidale_top")
    counts = {name: int(number) for number, name in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", top[1], re.M)}
    if "cells" not in counts:
        sys.exit("utilisation_check: cell count not found")

    failures = []
    for cell, (least, reason) in MINIMUM.items():
        found = counts.get(cell, 0)
        state = "ok" if found >= least else "LOW"
        print(f"{cell:<12} {found:>7}  at least {least:<6} {state:<4} {reason}")
        if found < least:
            failures.append(cell)
    for cell, (wanted, reason) in EXACT.items():
        found = counts.get(cell, 0)
        state = "ok" if found == wanted else "WRONG"
        print(f"{cell:<12} {found:>7}  exactly  {wanted:<6} {state:<4} {reason}")
        if found != wanted:
            failures.append(cell)
    if failures:
        sys.exit("utilisation_check: unexpected counts for " + ", ".join(failures))


if __name__ == "__main__":
    main()
