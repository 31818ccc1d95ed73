#!/usr/bin/env python3
# ============================================================================
# carry_map_check.py — carry map proven equal to the $alu it replaces
# ============================================================================
# Each case is one $alu cell (width 5 to 12, carry-in 0 or 1, BI constant
# or a signal, signed or unsigned, operands as wide as the result or
# narrower). The map and the standard one are applied, the CCU2C cells are
# flattened with Yosys's own model, and SAT proves X, Y and CO equal to the
# cell's definition for every input.
#
# usage: carry_map_check.py MAP.v [--jobs N]

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import tempfile

DATDIR = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()


def cases():
    for width in range(5, 13):
        for carry in (0, 1):
            for invert in ("0", "1", "signal"):
                for signed in (0, 1):
                    for a_width, b_width in ((width, width), (width - 2, width - 1)):
                        yield width, carry, invert, signed, a_width, b_width


def cell_text(name, width, carry, invert, signed, a_width, b_width):
    invert_value = "\\bi" if invert == "signal" else f"1'{invert}"
    return (f"module \\{name}\n"
            f"  wire width {a_width} input 1 \\a\n"
            f"  wire width {b_width} input 2 \\b\n"
            f"  wire input 3 \\bi\n"
            f"  wire width {width} output 4 \\x\n"
            f"  wire width {width} output 5 \\y\n"
            f"  wire width {width} output 6 \\co\n"
            f"  cell $alu \\u\n"
            f"    parameter \\A_SIGNED {signed}\n"
            f"    parameter \\B_SIGNED {signed}\n"
            f"    parameter \\A_WIDTH {a_width}\n"
            f"    parameter \\B_WIDTH {b_width}\n"
            f"    parameter \\Y_WIDTH {width}\n"
            f"    connect \\A \\a\n"
            f"    connect \\B \\b\n"
            f"    connect \\CI 1'{carry}\n"
            f"    connect \\BI {invert_value}\n"
            f"    connect \\X \\x\n"
            f"    connect \\Y \\y\n"
            f"    connect \\CO \\co\n"
            f"  end\n"
            f"end\n")


def prove(folder, index, case, carry_map):
    source = folder / f"case{index}.il"
    source.write_text(cell_text("case", *case))
    cells = folder / f"case{index}.stat"
    script = (f"read_verilog -icells -D NO_INCLUDES {DATDIR}/ecp5/common_sim.vh {DATDIR}/ecp5/ccu2c_sim.vh; "
              f"read_rtlil {source}; rename case gold; "
              f"read_rtlil {source}; rename case gate; "
              f"techmap -map +/techmap.v gold; "
              f"techmap -map {carry_map} gate; "
              f"tee -q -o {cells} stat gate; "
              f"techmap -map +/techmap.v -map +/lattice/arith_map_ccu2c.v gate; "
              f"hierarchy; flatten gate; opt_clean; "
              f"miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter; "
              f"hierarchy -top miter; flatten; opt -fast; "
              f"sat -verify -prove-asserts -enable_undef -set-def-inputs miter")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    mapped = cells.is_file() and "CCU2C" in cells.read_text()
    return result.returncode == 0, mapped, result.stderr.strip().splitlines()[-1:] if result.returncode else []


def main():
    parser = argparse.ArgumentParser(description="Prove the carry map equal to $alu.")
    parser.add_argument("carry_map")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    carry_map = pathlib.Path(args.carry_map).resolve()
    if not carry_map.is_file():
        print(f"carry_map_check.py: {carry_map} not found")
        return 2

    all_cases = list(cases())
    failed = []
    unmapped = []
    with tempfile.TemporaryDirectory() as temporary:
        folder = pathlib.Path(temporary)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(prove, folder, index, case, carry_map): case
                       for index, case in enumerate(all_cases)}
            for future in concurrent.futures.as_completed(futures):
                proven, mapped, message = future.result()
                if not proven:
                    failed.append((futures[future], message))
                elif not mapped:
                    unmapped.append(futures[future])

    for case, message in sorted(failed):
        print(f"carry_map_check.py: NOT equal, width {case[0]} carry {case[1]} BI {case[2]} "
              f"signed {case[3]} operands {case[4]}/{case[5]}: {' '.join(message)}")
    for case in sorted(unmapped):
        print(f"carry_map_check.py: no CCU2C after the map, width {case[0]} carry {case[1]}")
    ok = not failed and not unmapped
    print(f"carry_map_check.py: {len(all_cases) - len(failed)} of {len(all_cases)} cases proven equal"
          + ("" if ok else ", FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    os.environ.setdefault("TMPDIR", "/tmp")
    sys.exit(main())
