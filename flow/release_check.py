#!/usr/bin/env python3
# ============================================================================
# release_check.py — seed results of a release against the rule
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import report  # noqa: E402

FOLDER = re.compile(r"/(?P<variant>[a-z]+)/pnr-s(?P<seed>[0-9]+)-")


def judge(folder):
    try:
        with open(folder / "report.json") as handle:
            clocks, usage, final = report.parse(json.load(handle), (folder / "pnr.log").read_text())
    except (OSError, ValueError, report.ReportError) as error:
        return False, f"no result: {error}"
    _, failed = report.summarize(clocks, usage, dict(final), "")
    worst = min(clocks, key=lambda clock: clock[1] - clock[2])
    text = f"worst clock {worst[0]} {worst[1]:.2f} MHz against {worst[2]:.2f}"

    # hold and crossings from the checks that make pnr ran on the routed SDF
    for name, title in (("hold", "hold"), ("cdc", "crossings")):
        status_file = folder / f"{name}.status"
        status = status_file.read_text().strip() if status_file.is_file() else ""
        if status != "0":
            failed = True
            text += f", {title} " + ({"": "not checked", "1": "FAIL"}.get(status, "check could not run"))
        else:
            text += f", {title} pass"
    return not failed, text


def check(folders, committed):
    results = {}
    for name in folders:
        match = FOLDER.search(str(name))
        if not match:
            raise SystemExit(f"release_check: {name} is not a place and route folder")
        passed, text = judge(pathlib.Path(name))
        results.setdefault(match.group("variant"), []).append((match.group("seed"), passed, text))
    released = True
    for variant, seeds in sorted(results.items()):
        for seed, passed, text in seeds:
            print(f"{variant:<8} seed {seed:>2}  {'pass' if passed else 'FAIL'}  {text}")
        first = [passed for seed, passed, _ in seeds if seed == committed]
        others = [passed for seed, passed, _ in seeds if seed != committed]
        ok = bool(first) and first[0] and len(others) >= 3 and any(others)
        print(f"{variant:<8} release rule {'met' if ok else 'NOT met'}")
        released &= ok
    return released


def self_test():
    import tempfile
    good_log = ("Info: Routing complete.\n"
                "Info: Max frequency for clock 'core_clk': 120.00 MHz (PASS at 100.00 MHz)\n"
                "Info: Program finished normally.\n")
    good = {"fmax": {"core_clk": {"achieved": 120.0, "constraint": 100.0}},
            "utilization": {bel: {"used": 10, "available": 100} for _, bel in report.UTILIZATION}}
    with tempfile.TemporaryDirectory() as base:
        def make(seed, fmax, hold="0", crossings="0"):
            folder = pathlib.Path(base) / "access" / f"pnr-s{seed}-static-fp0"
            folder.mkdir(parents=True)
            body = json.loads(json.dumps(good))
            body["fmax"]["core_clk"]["achieved"] = fmax
            (folder / "report.json").write_text(json.dumps(body))
            (folder / "pnr.log").write_text(good_log)
            for name, status in (("hold", hold), ("cdc", crossings)):
                if status is not None:
                    (folder / f"{name}.status").write_text(status + "\n")
            return str(folder)
        passing = [make(1, 120.0), make(2, 90.0), make(3, 90.0), make(4, 110.0)]
        ok_pass = check(passing, "1")
        committed_fails = [make(5, 90.0)] + passing[1:]
        ok_committed = not check(committed_fails, "5")
        missing = passing[:3]
        ok_missing = not check(missing[:1] + [make(6, 90.0), make(7, 90.0), make(8, 90.0)], "1")
        ok_short = not check(passing[:2], "1")
        ok_hold = not check([make(9, 120.0, hold="1")] + passing[1:], "9")
        ok_crossing = not check([make(10, 120.0, crossings="1")] + passing[1:], "10")
        ok_unchecked = not check([make(11, 120.0, hold=None)] + passing[1:], "11")
    results = [("good release accepted", ok_pass), ("committed seed failing rejected", ok_committed),
               ("no other seed passing rejected", ok_missing), ("fewer than four seeds rejected", ok_short),
               ("hold failing on the committed seed rejected", ok_hold),
               ("crossing failing on the committed seed rejected", ok_crossing),
               ("hold not checked rejected", ok_unchecked)]
    for label, ok in results:
        print(f"self-test {'ok' if ok else 'FAILED'}: {label}")
    return 0 if all(ok for _, ok in results) else 1


def main():
    parser = argparse.ArgumentParser(description="Apply the release rule to place and route results.")
    parser.add_argument("folders", nargs="*")
    parser.add_argument("--committed", default="1")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.folders:
        parser.error("no place and route folder given")
    return 0 if check(args.folders, args.committed) else 1


if __name__ == "__main__":
    sys.exit(main())
