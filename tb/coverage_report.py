#!/usr/bin/env python3
# ============================================================================
# coverage_report.py — RTL line coverage from merged Verilator data
# ============================================================================

import argparse
import pathlib
import re
import sys

RECORD = re.compile(r"^(TN|SF|DA|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):(.*)$")
LINE_HITS = re.compile(r"^(\d+),(\d+)(,\S+)?$")


def fail(message):
    print(f"FAIL coverage: {message}")
    sys.exit(2)


def read_info(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # every line must parse, so a truncated or foreign file never reads as a figure
    files = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line == "end_of_record":
            current = None
            continue
        match = RECORD.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line '{line[:60]}'")
        key, value = match.groups()
        if key == "SF":
            current = files.setdefault(value, {})
        elif key == "DA":
            hits = LINE_HITS.match(value)
            if current is None or not hits:
                fail(f"{path}:{number}: bad line record '{line[:60]}'")
            line_number, count = int(hits.group(1)), int(hits.group(2))
            current[line_number] = max(current.get(line_number, 0), count)
    if current is not None:
        fail(f"{path}: last record has no end_of_record")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True, help="merged lcov data from verilator_coverage")
    parser.add_argument("--root", default="rtl", help="only files under this folder count")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--uncovered", help="write the uncovered line numbers of every file here")
    parser.add_argument("--annotate", help="write each design file with its line counts here")
    parser.add_argument("--source", default=".", help="folder holding the design files as built")
    parser.add_argument("sources", nargs="*", help="design files expected to carry data")
    args = parser.parse_args()

    root = args.root.rstrip("/") + "/"

    # a build from a copy of the tree records the copy's path, so names are
    # cut back to the last root folder in them
    def design_name(name):
        if name.startswith(root):
            return name
        cut = name.rfind("/" + root)
        return name[cut + 1:] if cut >= 0 else None

    design = {}
    for name, lines in read_info(args.info).items():
        short = design_name(name)
        if short:
            merged = design.setdefault(short, {})
            for line_number, count in lines.items():
                merged[line_number] = max(merged.get(line_number, 0), count)
    if not design:
        fail(f"{args.info}: no line data for files under {root}")

    rows = []
    for short, lines in design.items():
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append((short, covered, len(lines), sorted(n for n, c in lines.items() if c == 0)))
    total_lines = sum(row[2] for row in rows)
    total_covered = sum(row[1] for row in rows)
    if total_lines == 0:
        fail(f"{args.info}: files under {root} have no instrumented lines")
    figure = 100.0 * total_covered / total_lines

    rows.sort(key=lambda row: (row[1] / row[2] if row[2] else 1.0, row[0]))
    print(f"{'file':44} {'lines':>7} {'covered':>8} {'percent':>8}")
    for short, covered, lines, _ in rows:
        percent = 100.0 * covered / lines if lines else 100.0
        print(f"{short:44} {lines:7d} {covered:8d} {percent:7.1f}%")

    missing = sorted({design_name(name) or name for name in args.sources} - {row[0] for row in rows})
    for name in missing:
        print(f"{name:44} no coverage points (not elaborated, or declarations only)")

    print(f"worst {min(args.worst, len(rows))} files: " +
          ", ".join(f"{short} {100.0 * covered / lines:.1f}%" for short, covered, lines, _ in rows[:args.worst]))

    if args.uncovered:
        with open(args.uncovered, "w") as out:
            for short, _, _, uncovered in rows:
                if uncovered:
                    out.write(f"{short}: {' '.join(str(n) for n in uncovered)}\n")

    # uncovered lines are marked with %, as verilator_coverage does
    if args.annotate:
        for short, lines in design.items():
            path = pathlib.Path(args.source) / short
            try:
                text = path.read_text(errors="replace").splitlines()
            except OSError as error:
                fail(f"cannot annotate {short}: {error.strerror}")
            out = pathlib.Path(args.annotate) / short
            out.parent.mkdir(parents=True, exist_ok=True)
            with open(out, "w") as annotated:
                for number, source in enumerate(text, 1):
                    count = lines.get(number)
                    mark = "" if count is None else (f"%{count:06d}" if count == 0 else f" {count:06d}")
                    annotated.write(f"{mark:8} {source}\n")

    verdict = "PASS" if figure >= args.target else "FAIL"
    print(f"{verdict} coverage: {figure:.2f}% of {total_lines} RTL lines covered "
          f"({total_covered} lines), target {args.target:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
