#!/usr/bin/env python3
# ============================================================================
# report.py — nextpnr report parser, Fmax and utilization summary
# ============================================================================

import argparse
import json
import re
import sys

UTILIZATION = [
    ("LUT4",   "TRELLIS_COMB"),
    ("FF",     "TRELLIS_FF"),
    ("EBR",    "DP16KD"),
    ("MULT18", "MULT18X18D"),
    ("IO",     "TRELLIS_IO"),
]

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_LINE = re.compile(r"Hold/min time violation")
USAGE_LINE = re.compile(r"^Info:\s+([A-Z0-9_]+):\s+([0-9]+)/\s*([0-9]+)\s+[0-9]+%$")


class ReportError(Exception):
    pass


def parse(report, log_text, ooc=False):
    for section in ("fmax", "utilization"):
        if section not in report:
            raise ReportError(f"report has no '{section}' section")
    if not report["fmax"]:
        raise ReportError("report lists no constrained clock")

    clocks = []
    for name, entry in sorted(report["fmax"].items()):
        for key in ("achieved", "constraint"):
            if key not in entry:
                raise ReportError(f"clock {name} has no '{key}' figure")
        clocks.append((name, entry["achieved"], entry["constraint"]))

    usage = []
    for label, bel in UTILIZATION:
        entry = report["utilization"].get(bel)
        if entry is None or "used" not in entry or "available" not in entry:
            raise ReportError(f"utilization has no {bel} entry")
        usage.append((label, bel, entry["used"], entry["available"]))
    if not ooc and dict((u[0], u[2]) for u in usage)["IO"] == 0:
        raise ReportError("no I/O placed in a full-chip run")

    # the last Fmax block of the log is the post-route one
    final = {}
    for match in FMAX_LINE.finditer(log_text):
        final[match.group(1)] = (float(match.group(2)), match.group(3))
    if not final:
        raise ReportError("log has no Fmax lines")
    if "Program finished normally" not in log_text:
        raise ReportError("log does not end with a normal finish")
    if "Routing complete" not in log_text:
        raise ReportError("log shows no completed routing")
    final["hold"] = HOLD_LINE.search(log_text) is not None
    return clocks, usage, final


def log_usage(log_text):
    # the last utilisation block of the log, after packing
    blocks = log_text.split("Info: Device utilisation:")
    if len(blocks) < 2:
        raise ReportError("log has no device utilisation block")
    found = {}
    for line in blocks[-1].splitlines()[1:]:
        match = USAGE_LINE.match(line.strip("\n").replace("\t", " "))
        if not match:
            break
        found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    usage = []
    for label, bel in UTILIZATION:
        if bel not in found:
            raise ReportError(f"utilisation block has no {bel} line")
        usage.append((label, bel) + found[bel])
    return usage


def usage_table(usage):
    lines = [f"{'resource':<8} {'bel':<14} {'used':>7} {'available':>10} {'share':>7}"]
    for label, bel, used, available in usage:
        share = 100.0 * used / available if available else 0.0
        lines.append(f"{label:<8} {bel:<14} {used:7d} {available:10d} {share:6.1f}%")
    return lines


def check_pack(log_text):
    usage = log_usage(log_text)
    over = [label for label, _, used, available in usage if used > available]
    if "Program finished normally" not in log_text:
        raise ReportError("pack log does not end with a normal finish")
    return usage, over


def summarize(clocks, usage, final, variant):
    lines = [f"variant   {variant}", "", f"{'clock':<44} {'target':>8} {'Fmax':>8} {'slack ns':>9}  result"]
    failed = False
    for name, achieved, constraint in clocks:
        slack = 1000.0 / constraint - 1000.0 / achieved
        ok = achieved >= constraint
        failed |= not ok
        lines.append(f"{name:<44} {constraint:8.2f} {achieved:8.2f} {slack:9.3f}  {'pass' if ok else 'FAIL'}")
    lines.append("routed    yes")
    if final.pop("hold"):
        failed = True
        lines.append("hold      FAIL, nextpnr reports hold violations")
    else:
        # nextpnr takes the skew of ECP5 global clock nets as zero
        lines.append("hold      no violation reported, global clock skew not modelled")
    lines.append("")
    lines += usage_table(usage)
    mismatched = [name for name, _, _ in clocks if name in final and final[name][1] == "FAIL"]
    if mismatched:
        failed = True
        lines.append("log reports FAIL for: " + ", ".join(mismatched))
    return "\n".join(lines), failed


def self_test():
    good = {
        "fmax": {"core_clk": {"achieved": 120.0, "constraint": 100.0}},
        "utilization": {bel: {"used": 10, "available": 100} for _, bel in UTILIZATION},
    }
    log = ("Info: Routing complete.\n"
           "Info: Max frequency for clock 'core_clk': 120.00 MHz (PASS at 100.00 MHz)\n"
           "Info: Program finished normally.\n")
    clocks, usage, final = parse(good, log)
    _, failed = summarize(clocks, usage, final, "test")
    assert not failed, "good report judged failing"

    cases = []
    slow = json.loads(json.dumps(good))
    slow["fmax"]["core_clk"]["achieved"] = 90.0
    cases.append(("clock below target", slow, log, "timing"))
    no_util = {"fmax": good["fmax"]}
    cases.append(("missing utilization", no_util, log, "parse"))
    no_ebr = json.loads(json.dumps(good))
    del no_ebr["utilization"]["DP16KD"]
    cases.append(("missing EBR entry", no_ebr, log, "parse"))
    cases.append(("cut log", good, log.splitlines()[1], "parse"))
    cases.append(("hold violation", good, log + "Info: 3 Hold/min time violations (showing 3 worst paths):\n", "timing"))
    cases.append(("unrouted", good, log.replace("Info: Routing complete.\n", ""), "parse"))
    cases.append(("no clocks", {"fmax": {}, "utilization": good["utilization"]}, log, "parse"))

    pack_log = ("Info: Device utilisation:\n"
                + "".join(f"Info: \t{bel:>20}: {50:7d}/{100:7d}    50%\n" for _, bel in UTILIZATION)
                + "\nInfo: Program finished normally.\n")
    usage, over = check_pack(pack_log)
    assert not over and usage[0][2] == 50, "good pack log judged failing"
    pack_cases = [
        ("design over the device", pack_log.replace("    50/    100    50%", "   150/    100   150%", 1)),
        ("pack log without utilisation", "Info: Program finished normally.\n"),
        ("pack log cut short", pack_log.split("Info: Program")[0]),
        ("utilisation without EBR line", "\n".join(line for line in pack_log.splitlines() if "DP16KD" not in line)),
    ]

    missed = 0
    for label, text in pack_cases:
        try:
            _, over = check_pack(text)
            caught = bool(over)
        except ReportError:
            caught = True
        print(f"self-test {'caught' if caught else 'MISSED'}: {label}")
        missed += not caught
    for label, report, text, kind in cases:
        try:
            clocks, usage, final = parse(report, text)
            _, failed = summarize(clocks, usage, final, "test")
            caught = failed and kind == "timing"
        except ReportError:
            caught = kind == "parse"
        print(f"self-test {'caught' if caught else 'MISSED'}: {label}")
        missed += not caught
    if missed:
        return 1
    print(f"self-test: {len(cases) + len(pack_cases)} bad reports rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr-ecp5 run and fail on missed timing.")
    parser.add_argument("report", nargs="?", help="JSON file written by nextpnr --report")
    parser.add_argument("log", nargs="?", help="nextpnr log file")
    parser.add_argument("--variant", default="unit")
    parser.add_argument("--ooc", action="store_true", help="out-of-context run, no I/O expected")
    parser.add_argument("--pack", metavar="LOG", help="check a --pack-only log for fit instead")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.pack:
        try:
            with open(args.pack) as handle:
                usage, over = check_pack(handle.read())
        except (OSError, ReportError) as error:
            print(f"report: {error}", file=sys.stderr)
            return 1
        print("\n".join([f"variant   {args.variant}", ""] + usage_table(usage)))
        if over:
            print("over the device: " + ", ".join(over))
        return 1 if over else 0
    if not args.report or not args.log:
        parser.error("report and log are required")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log_text = handle.read()
        clocks, usage, final = parse(report, log_text, ooc=args.ooc)
    except (OSError, ValueError, ReportError) as error:
        print(f"report: {error}", file=sys.stderr)
        return 1
    text, failed = summarize(clocks, usage, final, args.variant)
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
