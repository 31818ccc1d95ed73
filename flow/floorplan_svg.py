#!/usr/bin/env python3
# ============================================================================
# floorplan_svg.py — drawing of the regions and block RAM stores
# ============================================================================
# Each region box is drawn in its own colour and each store of the block RAM
# table as a bar over its column range on its EBR row. flow/svg_png.py turns
# the drawing into the PNG of the floorplan document.

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ebr_rows  # noqa: E402
import regions  # noqa: E402

WIDTH, HEIGHT = 127, 96
SCALE = 4
COLOURS = ["#4e79a7", "#f28e2b", "#59a14f", "#e15759", "#76b7b2", "#edc948", "#b07aa1"]
EBR_COLOUR = "#333333"


def rect(x, y, width, height, colour):
    return (f'<rect x="{x * SCALE}" y="{y * SCALE}" width="{width * SCALE}" height="{height * SCALE}" '
            f'fill="{colour}"/>')


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan regions and block RAM stores as an SVG.")
    parser.add_argument("--table", default="constraints/regions.tsv")
    parser.add_argument("--ebr", default="constraints/ebr_table.txt")
    parser.add_argument("--variant", choices=("access", "transit"), required=True)
    parser.add_argument("out")
    args = parser.parse_args()

    table = regions.Table(args.table)
    stores, _, _ = ebr_rows.read_table(args.ebr)
    shapes = [rect(0, 0, WIDTH, HEIGHT, "#ffffff"), rect(1, 1, WIDTH - 2, HEIGHT - 2, "#eeeeee")]
    for index, (name, boxes) in enumerate(sorted(table.boxes.items())):
        for x0, y0, x1, y1 in boxes:
            shapes.append(rect(x0, y0, x1 - x0 + 1, y1 - y0 + 1, COLOURS[index % len(COLOURS)]))
    for _, wanted, _, row, first, last, _ in stores:
        if wanted in ("both", args.variant):
            shapes.append(rect(first, row, last - first + 1, 1, EBR_COLOUR))

    pathlib.Path(args.out).write_text(
        f'<svg xmlns="http://www.w3.org/2000/svg" viewBox="0 0 {WIDTH * SCALE} {HEIGHT * SCALE}">\n'
        + "\n".join(shapes) + "\n</svg>\n")
    print(f"floorplan_svg: {len(table.boxes)} regions and the {args.variant} block RAM stores drawn into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
