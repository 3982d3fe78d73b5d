#!/usr/bin/env python3
"""Achieved against target frequency per clock, and hold, from a nextpnr-ecp5 run."""

import argparse
import json
import re
import sys

from constraint_check import CLOCKS as TARGETS

# Clocks that drive fabric logic in the full design, with the targets that
# the constraint check holds. The edge clocks and the forwarded member clocks
# drive only DDR cells and have no fabric paths to time.
FABRIC_CLOCKS = ["osc_clk", "usb_clk", "lane_clock[0]", "lane_clock[1]", "core_clock", "tx_clock",
                 "tx_right_clock", "sdram_clock"]
CLOCKS = {name: TARGETS[name] for name in FABRIC_CLOCKS}

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (clock|path) (.+):$")
PATH_STEP = re.compile(r"^Info:\s+(clk-to-q|logic|routing|setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(Source|Net)\s+(\S+)")


def base_name(net):
    # nextpnr names a global after its driver, with a suffix for a pin input
    net = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


def fmax_from_report(path):
    report = json.load(open(path))
    return {base_name(net): (float(v["achieved"]), float(v["constraint"]))
            for net, v in report["fmax"].items()}


def read_log(path):
    """Final timing section of the log: Fmax per clock and hold violations."""
    lines = open(path, errors="replace").read().splitlines()
    routed = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not routed:
        raise ValueError("no 'Routing complete' line, so no routed timing analysis")
    final = lines[routed[-1]:]

    fmax = {}
    for line in final:
        match = FMAX_LINE.search(line)
        if match:
            fmax[base_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
    if not fmax:
        raise ValueError("no Fmax line after routing, so timing was not analysed")

    count = 0
    violations = []
    for index, line in enumerate(final):
        match = HOLD_COUNT.search(line)
        if match:
            count = int(match.group(1))
        match = HOLD_PATH.search(line)
        if match:
            steps = []
            for step in final[index + 1:index + 200]:
                if HOLD_PATH.search(step) or step.strip() == "":
                    if steps:
                        break
                    continue
                found = PATH_STEP.match(step)
                if found:
                    steps.append(found)
            start = steps[0].group(5) if steps else "?"
            end = steps[-1].group(5) if steps else "?"
            slack = steps[-1].group(3) if steps else "?"
            violations.append((match.group(2).strip("'"), start, end, slack))
    if count and not violations:
        raise ValueError(f"{count} hold violations counted but none could be parsed")
    return fmax, count, violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON")
    parser.add_argument("--log", help="nextpnr log, for hold and as the Fmax source without a report")
    parser.add_argument("--any-clock", type=float, metavar="MHZ",
                        help="out-of-context run: every clock found must meet MHZ")
    args = parser.parse_args()

    failures = []
    hold = None
    try:
        if args.log:
            fmax, count, violations = read_log(args.log)
            hold = (count, violations)
        if args.report:
            fmax = fmax_from_report(args.report)
        if not args.report and not args.log:
            sys.exit("timing_summary: give a report, a log or both")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"timing_summary: cannot read the timing: {error}")

    print(f"{'clock':<24} {'target MHz':>10} {'achieved MHz':>13}  result")

    if args.any_clock:
        if not fmax:
            failures.append("no clock in the report")
        targets = {name: args.any_clock for name in fmax}
    else:
        targets = dict(CLOCKS)
        for name in fmax:
            if name not in targets:
                failures.append(f"{name}: clock not in the clock plan")

    for name, target in sorted(targets.items()):
        values = fmax.get(name)
        if values is None:
            print(f"{name:<24} {target:>10.1f} {'-':>13}  MISSING")
            failures.append(f"{name}: not in the report")
            continue
        achieved, constraint = values
        if abs(constraint - target) > 0.1:
            failures.append(f"{name}: constrained at {constraint:.1f} MHz, target {target:.1f} MHz")
        result = "met" if achieved >= target else "UNMET"
        if achieved < target:
            failures.append(f"{name}: {achieved:.1f} MHz against {target:.1f} MHz")
        print(f"{name:<24} {target:>10.1f} {achieved:>13.1f}  {result}")

    # nextpnr reports hold only when it finds a violation, and shows the ten worst
    if hold is None:
        print("hold: not analysed (no log given)")
    else:
        count, violations = hold
        print(f"hold: analysed after routing, {count} violation(s)")
        for clock, start, end, slack in violations:
            print(f"  hold {clock}: {start} -> {end}, {slack} ns")
        if count > len(violations):
            print(f"  {count - len(violations)} more not listed by nextpnr")
        if count:
            failures.append(f"{count} hold violation(s)")

    for failure in failures:
        print(f"timing_summary: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
