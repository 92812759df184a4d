#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 JSON netlist as a PNG."""

import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 6
BACKGROUND = (24, 24, 24)
GRID = (40, 40, 40)

# triplicated copies first, then the top-level instances
COLOURS = [
    (re.compile(r"(^|\.)copy_a\."), (230, 60, 60)),
    (re.compile(r"(^|\.)copy_b\."), (60, 200, 60)),
    (re.compile(r"(^|\.)copy_c\."), (70, 110, 240)),
    (re.compile(r"^clocks\."), (240, 160, 40)),
    (re.compile(r"^links\["), (210, 80, 210)),
    (re.compile(r"^ports\["), (60, 200, 210)),
    (re.compile(r"^sram\."), (200, 200, 80)),
    (re.compile(r"^core\."), (150, 150, 170)),
]
IO_COLOUR = (255, 255, 255)
OTHER_COLOUR = (110, 110, 110)

SUBTILE = {"A": (0, 0), "B": (1, 0), "C": (0, 1), "D": (1, 1)}


def colour_of(name, cell_type):
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return IO_COLOUR
    for pattern, colour in COLOURS:
        if pattern.search(name):
            return colour
    return OTHER_COLOUR


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("png", help="output file")
    args = parser.parse_args()

    with open(args.routed) as f:
        design = json.load(f)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print("place_png: expected one flattened module, found %d" % len(modules), file=sys.stderr)
        return 1
    cells = next(iter(modules.values()))["cells"]

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            print("place_png: cell %s has no placement" % name, file=sys.stderr)
            return 1
        match = re.match(r"X(\d+)/Y(\d+)/(\S+)", bel)
        if not match:
            print("place_png: cannot read bel %s" % bel, file=sys.stderr)
            return 1
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        placed.append((x, y, site, colour_of(name, cell["type"])))
    if not placed:
        print("place_png: no placed cells", file=sys.stderr)
        return 1

    columns = max(p[0] for p in placed) + 1
    rows = max(p[1] for p in placed) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            if x % SCALE == 0 or y % SCALE == 0:
                pixels[y][x] = GRID

    half = SCALE // 2
    for x, y, site, colour in placed:
        slice_match = re.match(r"SLICE([ABCD])", site)
        if slice_match:
            dx, dy = SUBTILE[slice_match.group(1)]
            x0, y0, size = x * SCALE + 1 + dx * half, y * SCALE + 1 + dy * half, half - 1
        else:
            x0, y0, size = x * SCALE + 1, y * SCALE + 1, SCALE - 1
        for py in range(y0, min(y0 + size, height)):
            for px in range(x0, min(x0 + size, width)):
                pixels[py][px] = colour

    write_png(args.png, width, height, pixels)
    print("place_png: %d cells on a %d x %d grid in %s" % (len(placed), columns, rows, args.png))
    return 0


if __name__ == "__main__":
    sys.exit(main())
