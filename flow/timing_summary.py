#!/usr/bin/env python3
"""Achieved against target frequency per clock from a nextpnr-ecp5 report."""

import argparse
import json
import re
import sys

# Clocks that drive fabric logic in the full design, with their targets in
# MHz. The edge clocks drive only DDR cells and have no fabric paths to time.
CLOCKS = {
    "osc_clk": 100.0,
    "usb_clk": 60.0,
    "lane_clock[0]": 90.0,
    "lane_clock[1]": 90.0,
    "core_clock": 50.0,
    "tx_clock": 100.0,
    "tx_right_clock": 100.0,
    "sdram_clock": 100.0,
}


def base_name(net):
    # nextpnr names a global after its driver, with a suffix for a pin input
    net = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--any-clock", type=float, metavar="MHZ",
                        help="out-of-context run: every clock found must meet MHZ")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        fmax = report["fmax"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"timing_summary: cannot read fmax from {args.report}: {error}")

    found = {base_name(net): values for net, values in fmax.items()}
    failures = []
    print(f"{'clock':<24} {'target MHz':>10} {'achieved MHz':>13}  result")

    if args.any_clock:
        if not found:
            failures.append("no clock in the report")
        targets = {name: args.any_clock for name in found}
    else:
        targets = dict(CLOCKS)
        for name in found:
            if name not in targets:
                failures.append(f"{name}: clock not in the clock plan")

    for name, target in sorted(targets.items()):
        values = found.get(name)
        if values is None:
            print(f"{name:<24} {target:>10.1f} {'-':>13}  MISSING")
            failures.append(f"{name}: not in the report")
            continue
        achieved = float(values["achieved"])
        constraint = float(values["constraint"])
        if abs(constraint - target) > 0.1:
            failures.append(f"{name}: constrained at {constraint:.1f} MHz, target {target:.1f} MHz")
        result = "met" if achieved >= target else "UNMET"
        if achieved < target:
            failures.append(f"{name}: {achieved:.1f} MHz against {target:.1f} MHz")
        print(f"{name:<24} {target:>10.1f} {achieved:>13.1f}  {result}")

    for failure in failures:
        print(f"timing_summary: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
