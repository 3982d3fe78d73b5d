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
    "peak-sample": [
        ("core/group_reader.v",
         r"    always @\(posedge gated_clock\) if \(clock_enable\) begin\n"
         r"        peak_sample <= peak_take \? peak_lag\[EB-2:0\] : \{\(EB-1\)\{1'b0\}\};\n    end\n",
         "    always @(*) peak_sample = {(EB-1){1'b0}};\n", 1),
    ],
    "peak-store": [
        ("core/core_registers.v", r"wire       peak_turn = ~request_peak \| \(update_member == request_index\);",
         "wire       peak_turn = 1'b1;", 1),
        ("core/core_registers.v", r"member_peak         <= peak;", "member_peak         <= {PEAK_BITS{1'b0}};", 1),
        ("core/core_registers.v", r"\.clear        \(write & request_peak\),", ".clear        (1'b0),", 1),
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
