#!/usr/bin/env python3
"""Draw a small PNG of a placed design, one colour per top-level unit.

Reads the netlist that nextpnr writes with --write (each placed cell carries a
NEXTPNR_BEL attribute "X<x>/Y<y>/<bel>") and colours every tile by the unit
that owns most of its cells. Block RAMs and multipliers are drawn brighter.
"""

import argparse
import collections
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4

UNITS = {
    "net": (66, 133, 244),
    "mem": (219, 68, 55),
    "control_domain": (244, 180, 0),
    "builder": (15, 157, 88),
    "search": (171, 71, 188),
    "pack": (0, 172, 193),
    "control": (255, 112, 67),
}
OTHER = (158, 158, 158)
EMPTY = (24, 24, 24)


def unit_of(name):
    first = re.split(r"[.$]", name, maxsplit=1)[0]
    return first if first in UNITS else None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="netlist written by nextpnr --write")
    parser.add_argument("png")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.placed).read_text())
    top = next(iter(design["modules"].values()))
    owners = collections.defaultdict(collections.Counter)
    hard = set()
    width = height = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"placement_picture: unparsed BEL {bel!r}", file=sys.stderr)
            return 1
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        owners[(x, y)][unit_of(name)] += 1
        if cell["type"] in ("DP16KD", "MULT18X18D", "ALU54B"):
            hard.add((x, y))
    if not owners:
        print("placement_picture: no placed cells", file=sys.stderr)
        return 1

    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            counts = owners.get((x, y))
            if counts:
                unit = counts.most_common(1)[0][0]
                colour = UNITS.get(unit, OTHER)
                if (x, y) not in hard:
                    colour = tuple(c * 3 // 4 for c in colour)
            else:
                colour = EMPTY
            row.extend([colour] * SCALE)
        pixels.extend([row] * SCALE)
    write_png(arguments.png, width * SCALE, height * SCALE, pixels)
    legend = ", ".join(f"{unit} rgb{colour}" for unit, colour in UNITS.items())
    print(f"placement_picture: {len(owners)} tiles, {legend}, other grey")
    return 0


if __name__ == "__main__":
    sys.exit(main())
