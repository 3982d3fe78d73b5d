#!/usr/bin/env python3
"""Copy of the RTL without the parity error counter and peak delay register, for measuring their LUTs."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Edits by part: file, pattern, replacement, and how many times the pattern
# must match. The ports stay, so the rest of the design builds unchanged.
PARTS = {
    "peak-register": [
        ("core/deskew_buffer.v",
         r"    // Peak distance behind the leading member\n.*?(?=`ifndef SYNTHESIS)",
         "    always @(*) peak_delay = {(EXTENDED_BITS-1){1'b0}};\n\n", 1),
        ("core/deskew_buffer.v", r", lead_distance, lead_distance_valid, peak_delay\n", "\n", 2),
    ],
    "lead-position": [
        ("core/group_reader.v", r"leading_position <= position \+ round_max;", "leading_position <= {EB{1'b0}};", 1),
        ("core/group_reader.v", r"leading_valid    <= have_round && round_any && !round_far && provisioned_next != 16'h0;",
         "leading_valid    <= 1'b0;", 1),
        ("core/vcat_core.v", r"\.group_lead_position\(group_lead_position\[EB\*assigned_group \+: EB\]\)",
         ".group_lead_position({EB{1'b0}})", 1),
        ("core/vcat_core.v", r"\.peak_enable        \(included & group_lead_valid\[assigned_group\]\)",
         ".peak_enable        (1'b0)", 1),
    ],
    "readout": [
        ("core/vcat_core.v", r"\.peak_clear         \(peak_clear\[i\]\)", ".peak_clear         (1'b0)", 1),
        ("core/core_registers.v", r"member_peak         <= member_peak_delay\[PEAK_BITS\*request_index \+: PEAK_BITS\];",
         "member_peak         <= {PEAK_BITS{1'b0}};", 1),
        ("core/core_registers.v", r"peak_clear\[request_index\] <= 1'b1;", "peak_clear[request_index] <= 1'b0;", 1),
    ],
    "parity-counter": [
        ("core/counter_bank.v", r"\{oof_event, parity_error, jc_error", "{oof_event, 16'd0, jc_error", 1),
    ],
}


def fail(message):
    print(f"without_later_change: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="RTL tree to copy")
    parser.add_argument("output", help="new tree, replaced if present")
    parser.add_argument("--drop", default=",".join(PARTS), help="parts to take out, comma separated")
    args = parser.parse_args()

    drops = [part for part in args.drop.split(",") if part]
    for part in drops:
        if part not in PARTS:
            fail(f"unknown part {part}, not one of {', '.join(PARTS)}")

    source = Path(args.rtl)
    output = Path(args.output)
    if not (source / "core").is_dir():
        fail(f"{source} has no core folder")
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)

    for part in drops:
        for name, pattern, replacement, count in PARTS[part]:
            path = output / name
            text = path.read_text()
            text, made = re.subn(pattern, lambda _match: replacement, text, flags=re.DOTALL)
            if made != count:
                fail(f"{part}: {made} matches of {pattern!r} in {name}, expected {count}")
            path.write_text(text)
        print(f"without_later_change: dropped {part}")


if __name__ == "__main__":
    main()
