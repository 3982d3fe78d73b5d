#!/usr/bin/env python3
"""line_coverage.py MERGED_DAT FOLDER MINIMUM_PERCENT"""
import glob
import os
import re
import sys


def points(path):
    with open(path, encoding="latin-1") as text:
        for line in text:
            match = re.match(r"C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            yield fields, int(match.group(2))


def line_numbers(ranges):
    for part in ranges.split(","):
        first, _, last = part.partition("-")
        yield from range(int(first), int(last or first) + 1)


def main():
    merged, folder, minimum = sys.argv[1], os.path.normpath(sys.argv[2]), float(sys.argv[3])

    # a line counts as covered when any point on it, in any instance, was hit
    lines = {}
    for fields, count in points(merged):
        source = os.path.normpath(fields.get("f", ""))
        if not source.startswith(folder + os.sep) or "S" not in fields:
            continue
        for number in line_numbers(fields["S"]):
            key = (source, number)
            lines[key] = lines.get(key, False) or count > 0

    files = sorted({source for source, _ in lines})
    for source in files:
        total = sum(1 for (name, _) in lines if name == source)
        hit = sum(1 for (name, _), covered in lines.items() if name == source and covered)
        print(f"{100.0 * hit / total:6.1f}%  {hit:5d}/{total:<5d}  {source}")

    present = {os.path.normpath(name) for name in glob.glob(os.path.join(folder, "**", "*.v"), recursive=True)}
    for source in sorted(present - set(files)):
        print(f"   no line points       {source}")

    total = len(lines)
    hit = sum(lines.values())
    percent = 100.0 * hit / total if total else 0.0
    print(f"line coverage of {folder}/: {hit}/{total} lines, {percent:.1f}% (minimum {minimum:g}%)")
    return 0 if total and percent >= minimum else 1


if __name__ == "__main__":
    sys.exit(main())
