#!/usr/bin/env python3
"""Small PNG of a placed design, one colour per unit, from nextpnr's written JSON or a placement dump."""

import json
import re
import struct
import sys
import zlib

# unit colours, first match wins
UNITS = [
    ("lane receivers", re.compile(r"^receiver\[|^lane_bus"), (230, 159, 0)),
    ("framers and member FIFOs", re.compile(r"\.framer|member\[\d+\]\.(fifo|realign)"), (86, 180, 233)),
    ("deskew buffers", re.compile(r"\.deskew"), (0, 114, 178)),
    ("group readers", re.compile(r"\.reader"), (204, 121, 167)),
    ("resequencers, overhead decoders and crossbar", re.compile(r"\.resequencer|\.overhead|crossbar"), (120, 40, 0)),
    ("demappers and client FIFOs", re.compile(r"\.demapper|group\[\d+\]\.(fifo|status)"), (0, 158, 115)),
    ("transmit", re.compile(r"^transmit|^right_elastic"), (240, 228, 66)),
    ("trace capture and SDRAM", re.compile(r"trace|sdram"), (213, 94, 0)),
    ("registers, bridge and resets", re.compile(r"registers|^core\.member_|bridge|^resets|watch"), (120, 120, 120)),
]
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)
SCALE = 4


def unit_colour(name):
    for _, pattern, colour in UNITS:
        if pattern.search(name):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(sum((list(pixels[y][x]) for x in range(width)), [])) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: placement_picture.py PLACED.json|PLACEMENT.tsv OUT.png")
        return 1
    if sys.argv[1].endswith(".tsv"):
        placed = [line.rstrip("\n").split("\t") for line in open(sys.argv[1]) if "\t" in line]
    else:
        design = json.load(open(sys.argv[1]))
        top = next(iter(design["modules"].values()))
        placed = [(name, cell.get("attributes", {}).get("NEXTPNR_BEL"))
                  for name, cell in top["cells"].items()]
    tiles = {}
    for name, bel in placed:
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        tiles.setdefault((x, y), {}).setdefault(unit_colour(name), 0)
        tiles[(x, y)][unit_colour(name)] += 1
    if not tiles:
        print("placement_picture: no placed cells in %s" % sys.argv[1])
        return 1

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    pixels = [[BACKGROUND] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(sys.argv[2], width * SCALE, height * SCALE, pixels)

    print("placement_picture: %d tiles, %dx%d" % (len(tiles), width, height))
    for label, _, colour in UNITS:
        print("  rgb%s %s" % (colour, label))
    return 0


if __name__ == "__main__":
    sys.exit(main())
