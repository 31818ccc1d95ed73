#!/usr/bin/env python3
# ============================================================================
# congestion.py — router2 overuse by unit and by die area
# ============================================================================
# Reads one iteration of nextpnr's --router2-heatmap files and, with the
# placement written by flow/place_dump.py, the logic cells in each box.
#
# usage: congestion.py PREFIX ITERATION [--place FILE] [--depth N]
#                      [--box NAME=X0-X1,Y0-Y1 ...]
#        congestion.py --self-test

import argparse
import collections
import csv
import os
import re
import sys
import tempfile

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def fail(message):
    raise SystemExit(f"congestion.py: {message}")


def unit_of(name, depth):
    # packer cells carry the name of the cell they were made from
    name = re.sub(r"^\$nextpnr_[A-Za-z0-9]+?_", "", name)
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            if len(row) != 2 or not row[1].strip().isdigit():
                fail(f"{path} line {number} is not NET,OVERUSE")
            nets[row[0]] = int(row[1])
    return nets


def read_grid(path):
    with open(path) as handle:
        grid = []
        for number, row in enumerate(csv.reader(handle), 1):
            cells = [cell for cell in row if cell.strip()]
            if not cells or not all(cell.strip().isdigit() for cell in cells):
                fail(f"{path} line {number} is not a row of counts")
            grid.append([int(cell) for cell in cells])
    if not grid or any(len(row) != len(grid[0]) for row in grid):
        fail(f"{path} is not a rectangular map")
    return grid


def read_place(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
                fail(f"{path} line {number} is not X Y Z TYPE NAME")
            cells.append((int(fields[0]), int(fields[1]), fields[3], fields[4]))
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def parse_box(text):
    match = re.fullmatch(r"([\w-]+)=(\d+)-(\d+),(\d+)-(\d+)", text)
    if not match:
        fail(f"box not NAME=X0-X1,Y0-Y1: {text!r}")
    name, x0, x1, y0, y1 = match.group(1), *map(int, match.groups()[1:])
    return name, x0, x1, y0, y1


def report(prefix, iteration, place, depth, boxes, out):
    nets = read_nets(f"{prefix}congestion_by_net_{iteration}.csv")
    grid = read_grid(f"{prefix}congestion_by_coordinate_{iteration}.csv")
    total = sum(nets.values())
    area_total = sum(map(sum, grid))
    if total == 0 or area_total == 0:
        fail(f"iteration {iteration} holds no overuse")

    by_unit = collections.Counter()
    for name, overuse in nets.items():
        by_unit[unit_of(name, depth)] += overuse
    print(f"iteration {iteration}: overuse {total} on nets, {area_total} on the map", file=out)
    print(f"{'share':>6}  {'overuse':>7}  unit", file=out)
    for unit, overuse in by_unit.most_common(15):
        print(f"{100 * overuse / total:5.1f}%  {overuse:7d}  {unit}", file=out)

    cells = read_place(place) if place else []
    for name, x0, x1, y0, y1 in boxes:
        inside = sum(grid[x][y] for x in range(x0, min(x1, len(grid) - 1) + 1)
                     for y in range(y0, min(y1, len(grid[0]) - 1) + 1))
        print(f"box {name} X{x0}-{x1} Y{y0}-{y1}: {100 * inside / area_total:.1f}% of the overuse", file=out)
        if not cells:
            continue
        units = collections.Counter(unit_of(cell_name, depth) for x, y, kind, cell_name in cells
                                    if kind in LOGIC and x0 <= x <= x1 and y0 <= y <= y1)
        held = sum(units.values())
        print(f"  {held} logic cells", file=out)
        for unit, count in units.most_common(6):
            print(f"  {100 * count / held:5.1f}%  {count:6d}  {unit}", file=out)
    return total


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        prefix = os.path.join(folder, "heat_")
        with open(prefix + "congestion_by_net_3.csv", "w") as handle:
            handle.write("u_core.u_lookup.leaf.buffer[1],6\nu_core.u_qm.head[0],2\nclear,0\n")
        with open(prefix + "congestion_by_coordinate_3.csv", "w") as handle:
            handle.write("0,0,\n0,6,\n2,0,\n")
        place = os.path.join(folder, "place.txt")
        with open(place, "w") as handle:
            handle.write("1 1 0 TRELLIS_COMB u_core.u_lookup.leaf.buffer_LUT4_Z\n"
                         "1 1 1 TRELLIS_FF u_core.u_lookup.leaf.buffer_TRELLIS_FF_Q\n"
                         "2 0 0 TRELLIS_COMB u_core.u_qm.head_LUT4_Z\n")

        class Sink(list):
            def write(self, text):
                self.append(text)

        sink = Sink()
        total = report(prefix, 3, place, 3, [parse_box("leaf=1-1,0-1")], sink)
        text = "".join(sink)
        assert total == 8, total
        assert " 75.0%        6  u_core.u_lookup.leaf" in text, text
        assert "box leaf X1-1 Y0-1: 75.0% of the overuse" in text, text
        assert "  2 logic cells" in text, text

        with open(prefix + "congestion_by_net_4.csv", "w") as handle:
            handle.write("u_core.u_qm.head[0],two\n")
        with open(prefix + "congestion_by_coordinate_4.csv", "w") as handle:
            handle.write("1,0,\n")
        try:
            report(prefix, 4, None, 3, [], Sink())
        except SystemExit as error:
            assert "line 1 is not NET,OVERUSE" in str(error), error
        else:
            raise AssertionError("accepted a net line without a count")
        try:
            report(prefix, 5, None, 3, [], Sink())
        except FileNotFoundError:
            pass
        else:
            raise AssertionError("accepted a missing iteration")
    print("congestion.py: self-test passed")


def main():
    if sys.argv[1:] == ["--self-test"]:
        self_test()
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("iteration", type=int)
    parser.add_argument("--place")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--box", action="append", default=[])
    args = parser.parse_args()
    report(args.prefix, args.iteration, args.place, args.depth, [parse_box(box) for box in args.box], sys.stdout)


if __name__ == "__main__":
    main()
