#!/usr/bin/env python3
# ============================================================================
# heatmap_png.py — router2 congestion map to a small PNG
# ============================================================================
"""Draw one iter_congestion_by_coordinate CSV of nextpnr's --router2-heatmap
as a PNG, x across and y down, darker where more wires are overused."""

import argparse
import csv
import struct
import sys
import zlib


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    # one CSV row per x, one column per y
    with open(args.csv) as handle:
        grid = [[int(cell) for cell in row if cell.strip()] for row in csv.reader(handle)]
    if not grid or not grid[0] or any(len(row) != len(grid[0]) for row in grid):
        sys.exit(f"heatmap_png: {args.csv} is not a rectangular congestion map")
    peak = max(max(row) for row in grid)
    if peak == 0:
        sys.exit(f"heatmap_png: {args.csv} holds no overused wire")

    width, height, scale = len(grid), len(grid[0]), args.scale
    lines = []
    for y in range(height):
        line = bytearray()
        for x in range(width):
            shade = 255 - int(255 * (grid[x][y] / peak) ** 0.5)
            line += bytes([255, shade, shade]) * scale
        lines.extend([b"\x00" + bytes(line)] * scale)

    header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
    with open(args.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(b"".join(lines), 9)) + chunk(b"IEND", b""))
    print(f"heatmap_png: peak {peak} overused wires in one tile, {width} x {height} tiles")


if __name__ == "__main__":
    main()
