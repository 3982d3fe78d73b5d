#!/usr/bin/env python3
"""Figures of a rate loop trace (tb_rate_trace, +rate_trace=FILE) over phases of a run."""

import argparse
import sys

SAMPLE_NAMES = ("time reads entries frames core_cycles held_cycles paced_cycles columns "
                "hold_valid hold_distance round_min latency rate target increment "
                "increment_low increment_high fill fill_low fill_high").split()

# NCO slots: four per nine tx cycles at 100 MHz, one in 2,048 a marker
DATA_SLOTS_PER_US = 100.0 * 4 / 9 * 2047 / 2048
ONE = 1 << 24


def read_trace(path):
    samples, frames, windows = [], [], []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            try:
                values = [int(field) for field in fields[1:]]
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] == "S" and len(values) == len(SAMPLE_NAMES):
                samples.append(dict(zip(SAMPLE_NAMES, values)))
            elif fields[0] == "F" and len(values) == 5:
                frames.append(values)
            elif fields[0] == "W" and len(values) == 4:
                windows.append(values)
            elif fields[0] in ("L", "R") and len(values) in (3,):
                continue
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not samples or not frames:
        sys.exit(f"{path}: no samples or no frame starts")
    return samples, frames, windows


def phase_figures(samples, frames, windows, start, end):
    inside = [s for s in samples if start <= s["time"] <= end]
    if len(inside) < 2:
        sys.exit(f"phase {start} to {end} us: fewer than two samples")
    first, last = inside[0], inside[-1]
    span = last["time"] - first["time"]
    true_rate = (last["entries"] - first["entries"]) / span / DATA_SLOTS_PER_US * ONE

    def percent(value):
        return 100.0 * (value / true_rate - 1)

    # window values at the demapper (core time in ps), as the divider sees them
    ps_start, ps_end = start * 1_000_000, end * 1_000_000
    window_cycles = [w[2] for w in windows if ps_start <= w[0] <= ps_end]

    frame_cycles = [b[2] - a[2] for a, b in zip(frames, frames[1:])
                    if ps_start <= a[0] and b[0] <= ps_end]
    return {
        "true rate": true_rate,
        "divider": (percent(min(s["rate"] for s in inside)), percent(max(s["rate"] for s in inside))),
        "increment": (percent(min(s["increment_low"] for s in inside)),
                      percent(max(s["increment_high"] for s in inside))),
        "fill": (min(s["fill_low"] for s in inside), max(s["fill_high"] for s in inside)),
        "target": (min(s["target"] for s in inside), max(s["target"] for s in inside)),
        "frame cycles": sorted(set(frame_cycles)),
        "window cycles": sorted(set(window_cycles)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("--phase", action="append", required=True, metavar="NAME:START:END",
                        help="a phase of the run in microseconds")
    arguments = parser.parse_args()

    samples, frames, windows = read_trace(arguments.trace)
    print(f"{'phase':<14} {'us':>11} {'divider %':>15} {'TX_RATE %':>15} {'fill':>9} {'target':>9}"
          "  frame cycles / window values")
    for phase in arguments.phase:
        try:
            name, start, end = phase.split(":")
            start, end = int(start), int(end)
        except ValueError:
            sys.exit(f"bad phase {phase}, give NAME:START:END")
        figures = phase_figures(samples, frames, windows, start, end)
        divider, increment = figures["divider"], figures["increment"]
        print(f"{name:<14} {start:>5}-{end:<5} {divider[0]:+6.2f} {divider[1]:+6.2f}  "
              f"{increment[0]:+6.2f} {increment[1]:+6.2f}  {figures['fill'][0]:>3}-{figures['fill'][1]:<3}"
              f"  {figures['target'][0]:>3}-{figures['target'][1]:<3}  "
              f"{','.join(map(str, figures['frame cycles']))} / "
              f"{','.join(map(str, figures['window cycles']))}")


if __name__ == "__main__":
    main()
