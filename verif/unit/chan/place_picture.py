#!/usr/bin/env python3
"""Small PNG of a routed nextpnr-ecp5 placement, coloured by channelizer block."""

import json
import re
import struct
import sys
import zlib

SCALE = 6
GRID = (128, 96)  # LFE5U-85F tile columns and rows
COLOURS = [
    ("fir.g_history", (31, 119, 180)),
    ("fir.g_coeff", (23, 190, 207)),
    ("fir.", (44, 160, 44)),
    ("fft.twiddle", (214, 39, 40)),
    ("fft.stage_1", (255, 127, 14)),
    ("fft.stage_2", (255, 127, 14)),
    ("fft.stage_3", (188, 189, 34)),
    ("fft.stage", (148, 103, 189)),
    ("", (127, 127, 127)),
]


def colour(name):
    for prefix, rgb in COLOURS:
        if name.startswith(prefix):
            return rgb
    return COLOURS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    routed, out = sys.argv[1], sys.argv[2]
    design = json.load(open(routed))
    module = next(iter(design["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), cell["type"], name))
    if not placed:
        sys.exit("no placed cells in " + routed)

    width = GRID[0] * SCALE
    height = GRID[1] * SCALE
    pixels = bytearray([255] * width * height * 3)
    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes((200, 200, 200))
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes((200, 200, 200))
    for x, y, kind, name in sorted(placed, key=lambda p: p[2] in ("DP16KD", "MULT18X18D")):
        # block RAMs and multipliers fill their tile in a darker shade
        hard = kind in ("DP16KD", "MULT18X18D")
        size = SCALE if hard else SCALE - 2
        rgb = tuple(v // 2 for v in colour(name)) if hard else colour(name)
        for dy in range(size):
            for dx in range(size):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(out, width, height, pixels)


if __name__ == "__main__":
    main()
