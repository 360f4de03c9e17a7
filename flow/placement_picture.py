#!/usr/bin/env python3
"""Draw a placed nextpnr netlist as a small PNG, one colour per top-level unit and engine.

Reads the NEXTPNR_BEL attribute of every cell in a JSON written by
nextpnr --write after placement, and paints each tile by the unit that holds
most of its cells.
"""
import argparse
import collections
import json
import re
import struct
import sys
import zlib

# reds on the left flank and browns on the right, four high on each; light
# and dark alternate down each flank and across the middle
ENGINE_SHADES = [
    (250, 90, 70),
    (130, 20, 15),
    (255, 165, 140),
    (170, 35, 45),
    (120, 55, 25),
    (255, 130, 40),
    (150, 70, 25),
    (250, 165, 100),
]
UNITS = [(f"core.engines[{index}].", shade) for index, shade in enumerate(ENGINE_SHADES)] + [
    ("core.dispatcher", (60, 160, 230)),
    ("core.cache", (240, 190, 40)),
    ("core.reorder", (160, 90, 200)),
    ("core.copier", (120, 200, 200)),
    ("store", (90, 190, 90)),
    ("ingress", (250, 130, 200)),
    ("link", (40, 90, 160)),
    ("registers", (150, 150, 150)),
]
OTHER = (90, 90, 90)
EMPTY = (20, 20, 24)
OUTLINE = (255, 255, 255)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return prefix
    return "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--regions", help="floorplan script whose region table is outlined")
    args = parser.parse_args()

    design = json.load(open(args.placed_json))
    module = next(iter(m for m in design["modules"].values() if m.get("cells")))
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"placement_picture: cannot parse BEL {bel}")
        tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
        placed += 1
    if placed == 0:
        sys.exit("placement_picture: no placed cells in the netlist")

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    colours = dict(UNITS)
    colours["other"] = OTHER
    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            counts = tiles.get((x, y))
            colour = colours[counts.most_common(1)[0][0]] if counts else EMPTY
            row.extend([colour] * args.scale)
        pixels.extend([list(row) for _ in range(args.scale)])
    if args.regions:
        table = {}
        exec(open(args.regions).read(), table)
        if not table.get("regions"):
            sys.exit(f"placement_picture: {args.regions} defines no regions")
        for (left, top, right, bottom), prefixes in table["regions"].values():
            x0, y0 = left * args.scale, top * args.scale
            x1, y1 = (right + 1) * args.scale - 1, (bottom + 1) * args.scale - 1
            for x in range(x0, min(x1, width * args.scale - 1) + 1):
                pixels[y0][x] = OUTLINE
                pixels[min(y1, height * args.scale - 1)][x] = OUTLINE
            for y in range(y0, min(y1, height * args.scale - 1) + 1):
                pixels[y][x0] = OUTLINE
                pixels[y][min(x1, width * args.scale - 1)] = OUTLINE
    write_png(args.png, width * args.scale, height * args.scale, pixels)
    summary = collections.Counter()
    for counts in tiles.values():
        summary[counts.most_common(1)[0][0]] += 1
    for unit, count in summary.most_common():
        print(f"{unit.rstrip('.')}: {count} tiles")


if __name__ == "__main__":
    main()
