#!/usr/bin/env python3
# ============================================================================
# svg_png.py — small PNG of a nextpnr placement SVG
# ============================================================================
# The placement SVG holds one rectangle per bel and runs to tens of
# megabytes, which general converters take many minutes to render. Only the
# filled rectangles (used bels) are drawn here, scaled to the given width.

import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="([0-9.]+)" height="([0-9.]+)"'
                  r'[^>]*fill="(#[0-9a-fA-F]{6})"')
VIEWBOX = re.compile(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"')


def render(svg_text, width):
    box = VIEWBOX.search(svg_text)
    if box is None:
        raise SystemExit("svg_png: no viewBox in the SVG")
    scale = width / float(box.group(1))
    height = max(1, int(float(box.group(2)) * scale))
    pixels = bytearray(b"\xff" * (width * height * 3))
    drawn = 0
    for match in RECT.finditer(svg_text):
        x, y, w, h = (float(value) for value in match.group(1, 2, 3, 4))
        colour = match.group(5).lower()
        if w >= float(box.group(1)) * 0.9 or colour == "#ffffff":
            continue
        rgb = bytes.fromhex(colour[1:])
        x0, y0 = int(x * scale), int(y * scale)
        x1 = min(width, max(x0 + 1, int((x + w) * scale)))
        y1 = min(height, max(y0 + 1, int((y + h) * scale)))
        for row in range(y0, y1):
            start = (row * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = rgb * (x1 - x0)
        drawn += 1
    return width, height, pixels, drawn


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) not in (2, 3):
        raise SystemExit("usage: svg_png.py PLACED.svg OUT.png [WIDTH]")
    width = int(argv[2]) if len(argv) == 3 else 800
    with open(argv[0]) as handle:
        text = handle.read()
    width, height, pixels, drawn = render(text, width)
    if drawn == 0:
        raise SystemExit("svg_png: no used bel found in the SVG")
    write_png(argv[1], width, height, pixels)
    print(f"svg_png: {drawn} used bels drawn into {width}x{height} {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
