#!/usr/bin/env python3
"""Draw a small placement picture from a routed nextpnr JSON, one colour per unit."""

import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (128, 128, 0)]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name, units):
    for unit in units:
        if unit in name:
            return unit
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y * width + x] for x in range(width)), ()))
                   for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()
    with open(args.routed) as handle:
        design = json.load(handle)
    top = next(iter(m for m in design["modules"].values() if m.get("cells")))
    counts = {}
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        key = (x, y)
        unit = unit_of(name, args.units)
        counts.setdefault(key, {}).setdefault(unit, 0)
        counts[key][unit] += 1
    if not counts:
        print("placement_png: no placed cells found")
        return 1
    columns = max(x for x, _ in counts) + 1
    rows = max(y for _, y in counts) + 1
    width, height = columns * args.scale, rows * args.scale
    pixels = [(24, 24, 24)] * (width * height)
    for (x, y), units in counts.items():
        unit = max(units, key=units.get)
        colour = PALETTE[args.units.index(unit) % len(PALETTE)] if unit else (160, 160, 160)
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                pixels[(y * args.scale + dy) * width + x * args.scale + dx] = colour
    write_png(args.png, width, height, pixels)
    for index, unit in enumerate(args.units):
        print(f"placement_png: {unit} colour {PALETTE[index % len(PALETTE)]}")
    print(f"placement_png: {len(counts)} tiles -> {args.png} ({width}x{height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
