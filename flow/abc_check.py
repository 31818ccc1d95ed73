#!/usr/bin/env python3
# ============================================================================
# abc_check.py — every ABC run of a synthesis log ran its whole script
# ============================================================================
"""A yosys-abc that ends inside its script leaves Yosys to read the last
network it wrote, with no error in the log. Every ABC run must therefore
reach its equivalence check and its closing time report."""

import argparse
import sys
import tempfile

MARKS = (
    ("started", "Running ABC command:"),
    ("verified", "ABC: Networks are equivalent."),
    ("finished", "ABC: elapse:"),
)


def count(path):
    counts = {name: 0 for name, _ in MARKS}
    with open(path, errors="replace") as handle:
        for line in handle:
            for name, mark in MARKS:
                if line.startswith(mark):
                    counts[name] += 1
    return counts


def check(path):
    counts = count(path)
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
        handle.write("nothing here\n")
        handle.flush()
        assert check(handle.name) is not None, "a log without ABC passed"
    with tempfile.NamedTemporaryFile("w", suffix=".log") as handle:
        handle.write(good + good)
        handle.flush()
        assert check(handle.name) is None, "two whole runs failed"
    print("abc_check self-test: 3 checks passed")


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
