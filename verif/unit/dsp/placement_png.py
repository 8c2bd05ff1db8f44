#!/usr/bin/env python3
"""Shrink a nextpnr --placed-svg picture to a small PNG map of used cells per tile."""
import re
import struct
import sys
import zlib
from collections import Counter

source, target = sys.argv[1], sys.argv[2]
scale = 4
rect = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)"[^>]*fill="#FF8080"')
tiles = Counter()
width = height = 0.0
with open(source) as svg:
    for line in svg:
        box = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', line)
        if box:
            width, height = float(box.group(1)), float(box.group(2))
        used = rect.search(line)
        if used:
            tiles[(int(float(used.group(1)) // 50), int(float(used.group(2)) // 50))] += 1

# one block per tile, darker with more used cells
peak = max(tiles.values())
columns, rows = int(width // 50) + 1, int(height // 50) + 1
lines = []
for y in range(rows * scale):
    row = bytearray([0])
    for x in range(columns * scale):
        count = tiles.get((x // scale, y // scale), 0)
        if count:
            shade = 220 - int(200 * count / peak)
            row += bytes([shade, shade // 3, shade // 3])
        else:
            edge = x % scale == 0 or y % scale == 0
            row += bytes([235, 235, 235] if edge else [255, 255, 255])
    lines.append(bytes(row))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    out.write(chunk(b"IEND", b""))
