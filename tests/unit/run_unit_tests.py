#!/usr/bin/env python3
# ============================================================================
# run_unit_tests.py — build and run the cell unit testbenches
# ============================================================================

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

COMMON = "rtl/common"
UPLINK = "rtl/uplink"
DOWNLINK = "rtl/downlink"
LOOKUP = "rtl/lookup"

# name, simulator, top module, design sources
TESTS = [
    ("secded", "verilator", "tb_secded",
     [f"{COMMON}/router_pkg.sv", f"{COMMON}/secded_enc.sv", f"{COMMON}/secded_correct.sv",
      f"{COMMON}/secded_dec.sv"]),
    ("async_fifo", "verilator", "tb_async_fifo",
     [f"{COMMON}/sync_bit.sv", f"{COMMON}/async_fifo.sv"]),
    ("sync_cells", "iverilog", "tb_sync_cells",
     [f"{COMMON}/sync_bit.sv", f"{COMMON}/sync_pulse.sv", f"{COMMON}/sync_reset.sv"]),
    ("link_crc", "iverilog", "tb_link_crc",
     [f"{UPLINK}/link_crc32.sv", f"{UPLINK}/link_crc8.sv"]),
    ("link_manchester", "iverilog", "tb_link_manchester",
     [f"{COMMON}/router_pkg.sv", f"{COMMON}/sync_bit.sv", f"{UPLINK}/link_crc8.sv",
      f"{UPLINK}/link_manchester_tx.sv", f"{UPLINK}/link_manchester_rx.sv"]),
    ("uplink_counters", "iverilog", "tb_uplink_counters",
     [f"{COMMON}/sync_bit.sv", f"{UPLINK}/uplink_counters.sv"]),
    ("downlink_sched", "verilator", "tb_downlink_sched",
     [f"{COMMON}/router_pkg.sv", f"{DOWNLINK}/downlink_sched.sv"]),
    ("lookup_leaf", "verilator", "tb_lookup_leaf",
     [f"{COMMON}/router_pkg.sv", f"{COMMON}/secded_enc.sv", f"{COMMON}/secded_correct.sv",
      f"{LOOKUP}/lookup_parity.sv", f"{LOOKUP}/lookup_check.sv", f"{LOOKUP}/lookup_bram.sv",
      f"{LOOKUP}/lookup_maint.sv", f"{LOOKUP}/lookup_leaf.sv"]),
]

BUILD_TIMEOUT = 120
RUN_TIMEOUT = 60

# Verilator leaves loops of more than 64 passes rolled, and the SECDED cells
# then walk their position function on every evaluation, about 300 times slower.
VERILATOR_FLAGS = ["--binary", "--timing", "-j", "1", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--unroll-count", "512", "--unroll-stmts", "1000000"]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build_and_run(test, root, build, seed):
    name, simulator, top, sources = test
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = [os.path.join(root, path) for path in sources]
    files.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{top}.sv"))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return name, False, f"missing source {missing[0]}", (0.0, 0.0)

    tool = "verilator" if simulator == "verilator" else "iverilog"
    if shutil.which(tool) is None or (tool == "iverilog" and shutil.which("vvp") is None):
        return name, False, f"{tool} not found", (0.0, 0.0)

    build_log = os.path.join(folder, "build.log")
    if simulator == "verilator":
        command = ["verilator", *VERILATOR_FLAGS, "--top-module", top,
                   "-Mdir", os.path.join(folder, "obj"), "-o", top, *files]
        program = [os.path.join(folder, "obj", top), f"+verilator+seed+{seed}"]
    else:
        image = os.path.join(folder, f"{top}.vvp")
        command = ["iverilog", "-g2012", "-s", top, "-o", image, *files]
        program = ["vvp", "-n", image, f"+seed={seed}"]

    start = time.monotonic()
    code = run(command, build_log, BUILD_TIMEOUT)
    built = time.monotonic() - start
    if code is None:
        return name, False, f"build timed out, see {build_log}", (built, 0.0)
    if code != 0:
        return name, False, f"build failed, see {build_log}", (built, 0.0)

    run_log = os.path.join(folder, "run.log")
    start = time.monotonic()
    code = run(program, run_log, RUN_TIMEOUT)
    elapsed = (built, time.monotonic() - start)
    if code is None:
        return name, False, f"timed out after {RUN_TIMEOUT} s", elapsed

    with open(run_log, errors="replace") as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = any(line.strip() == "TEST PASSED" for line in lines)
    if code != 0:
        return name, False, f"simulator exit code {code}, see {run_log}", elapsed
    if errors:
        return name, False, errors[0], elapsed
    if not passed:
        return name, False, f"no TEST PASSED line, see {run_log}", elapsed
    return name, True, "", elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/unit")
    parser.add_argument("--root", default=".", help="tree that holds rtl/")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    tests = [test for test in TESTS if args.only is None or test[0] in args.only]
    if not tests:
        print("no unit test selected")
        print("0 passed, 1 failed")
        return 1

    os.makedirs(args.build, exist_ok=True)
    passed = failed = 0
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(build_and_run, test, args.root, args.build, args.seed)
                for test in tests]
        for job in jobs:
            name, ok, reason, elapsed = job.result()
            if ok:
                passed += 1
                print(f"PASS  {name:16s} build {elapsed[0]:5.1f} s  run {elapsed[1]:5.1f} s")
            else:
                failed += 1
                print(f"FAIL  {name:16s} {reason}")
    print(f"total {time.monotonic() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
