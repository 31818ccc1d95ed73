#!/usr/bin/env python3
# ============================================================================
# abc_check.py — every ABC run of a synthesis log ran its whole script
# ============================================================================
"""A failed ABC command appears in the log only as a warning, and a
yosys-abc that ends inside its script leaves Yosys to read the last network
it wrote, with no error at all. No command may fail, and every ABC run must
reach its equivalence check and its closing time report."""

import argparse
import re
import sys
import tempfile

FAILED = re.compile(r"ABC: execution of command .* failed")

MARKS = (
    ("started", "Running ABC command:"),
    ("verified", "ABC: Networks are equivalent."),
    ("finished", "ABC: elapse:"),
)


def count(path):
    counts = {name: 0 for name, _ in MARKS}
    failures = []
    before = []
    with open(path, errors="replace") as handle:
        for line in handle:
            for name, mark in MARKS:
                if line.startswith(mark):
                    counts[name] += 1
            if FAILED.search(line) and len(failures) < 3:
                failures.append("".join(before + [line]))
            before = (before + [line])[-2:]
    return counts, failures


def check(path):
    counts, failures = count(path)
    if failures:
        return f"{path}: ABC failed\n" + "".join(failures)
    if counts["started"] == 0:
        return f"{path}: no ABC run found"
    if counts["verified"] != counts["started"] or counts["finished"] != counts["started"]:
        return (f"{path}: {counts['started']} ABC runs started, {counts['verified']} verified, "
                f"{counts['finished']} finished")
    return None


def self_test():
    good = ("Running ABC command: yosys-abc -s -f abc.script\nABC: + &mfs \nABC: + &verify \n"
            "ABC: Networks are equivalent.  Time =  1.00 sec\nABC: elapse: 2.00 seconds\n")
    cut = "Running ABC command: yosys-abc -s -f abc.script\nABC: + &write -n output.aig \nABC: + &mfs \n"
    with tempfile.NamedTemporaryFile("w", suffix=".log") as handle:
        handle.write(good + cut)
        handle.flush()
        assert check(handle.name) is not None, "a run cut inside &mfs passed"
    with tempfile.NamedTemporaryFile("w", suffix=".log") as handle:
        handle.write(good + "Warning: ABC: execution of command \"yosys-abc\" failed: return code 1.\n" + good)
        handle.flush()
        assert check(handle.name) is not None, "a failed ABC command passed"
    with tempfile.NamedTemporaryFile("w", suffix=".log") as handle:
        handle.write("nothing here\n")
        handle.flush()
        assert check(handle.name) is not None, "a log without ABC passed"
    with tempfile.NamedTemporaryFile("w", suffix=".log") as handle:
        handle.write(good + good)
        handle.flush()
        assert check(handle.name) is None, "two whole runs failed"
    print("abc_check self-test: 4 checks passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.log:
        parser.error("a synthesis log is needed")
    problem = check(args.log)
    if problem:
        sys.exit(f"abc_check: {problem}")
    print(f"abc_check: every ABC run of {args.log} finished")


if __name__ == "__main__":
    main()
