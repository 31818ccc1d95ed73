#!/usr/bin/env python3
# ============================================================================
# hold_check.py — hold margin per clock domain of a routed design
# ============================================================================

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import sdf_timing  # noqa: E402
from sdf_timing import SdfError  # noqa: E402

# Global clock skew charged to every path, in ps, an assumed figure. nextpnr
# gives ECP5 global clock nets zero delay, the chip database's own pips of
# these nets differ by 86 ps between sinks, and the data sheet's primary clock
# skew was not available. Replace it when that figure is known.
ASSUMED_SKEW_PS = 300.0


def analyse(design, periods, skew):
    # worst hold slack per capture domain, from the same domain's launches only
    starts = collections.defaultdict(list)
    for domain, node, early, _ in design.launch_points():
        if domain != sdf_timing.PAD:
            starts[domain].append((node, early))
    checks = collections.defaultdict(list)
    for (cell, port, clock), (_, hold) in design.checks.items():
        domain, _, late = design.domain(cell, clock)
        checks[domain].append((cell, port, late, hold[1]))

    results = {}
    for domain in sorted(set(checks) | set(periods)):
        arrival, previous = design.earliest(starts.get(domain, []))
        worst, worst_io, count, short = None, None, 0, 0
        for cell, port, clock_late, hold in checks.get(domain, []):
            node = (cell, port)
            if node not in arrival:
                continue
            count += 1
            slack = arrival[node] - clock_late - hold - skew
            short += slack < 0
            entry = (slack, node, hold)
            if worst is None or slack < worst[0]:
                worst = entry
            if design.cell_type[cell] in sdf_timing.IO_LOGIC and (worst_io is None or slack < worst_io[0]):
                worst_io = entry
        path = []
        if worst:
            node = worst[1]
            while node is not None:
                path.append((node, arrival[node]))
                node = previous[node]
            path.reverse()
        results[domain] = {"count": count, "short": short, "worst": worst, "worst_io": worst_io, "path": path}
    return results


def report(design, results, periods, skew):
    lines = [f"hold check, assumed global clock skew {skew:.0f} ps (assumed figure, not routed)", "",
             f"{'domain':<50} {'endpoints':>9} {'failing':>7} {'slack ps':>9} {'at 0 skew':>9}  result"]
    failed, incomplete = False, []
    for domain, result in results.items():
        if domain not in periods:
            incomplete.append(f"{domain}: registers on a clock that nextpnr did not constrain")
        if not result["count"]:
            incomplete.append(f"{domain}: no register-to-register path found")
            lines.append(f"{domain:<50} {0:9d} {'-':>7} {'-':>9} {'-':>9}  MISSING")
            continue
        slack = result["worst"][0]
        ok = slack >= 0
        failed |= not ok
        lines.append(f"{domain:<50} {result['count']:9d} {result['short']:7d} {slack:9.0f} {slack + skew:9.0f}  "
                     f"{'pass' if ok else 'FAIL'}")
    lines.append("")
    for domain, result in results.items():
        if not result["count"]:
            continue
        slack, node, hold = result["worst"]
        lines.append(f"worst path in {domain}, slack {slack:.0f} ps, hold requirement {hold:.0f} ps:")
        for (cell, port), time in result["path"]:
            lines.append(f"  {time:7.0f} ps  {cell}/{port}  {design.cell_type.get(cell, '?')}")
        if result["worst_io"]:
            io_slack, io_node, _ = result["worst_io"]
            lines.append(f"  worst I/O-cell endpoint {sdf_timing.node_name(io_node)}, slack {io_slack:.0f} ps"
                         " (nextpnr's fixed I/O logic figures)")
    lines += incomplete
    return "\n".join(lines), failed, bool(incomplete)


def run(sdf, report_path, skew):
    design = sdf_timing.Design()
    design.read(sdf)
    periods = sdf_timing.clock_periods(report_path)
    results = analyse(design, periods, skew)
    return report(design, results, periods, skew)


def self_test(sdf, report_path):
    cases = []
    text, failed, incomplete = run(sdf, report_path, ASSUMED_SKEW_PS)
    cases.append(("routed test design passes", not failed and not incomplete))
    _, failed, incomplete = run(sdf, report_path, 5000.0)
    cases.append(("assumed skew of 5 ns fails", failed and not incomplete))

    scratch = pathlib.Path(sdf).with_suffix(".bad.sdf")
    original = pathlib.Path(sdf).read_text()
    bad_inputs = [
        ("unparsed line fails", original.replace("(ABSOLUTE", "(INCREMENT", 1)),
        ("cut file fails", original[: len(original) // 3].rsplit("\n", 1)[0] + "\n"),
        ("missing domain fails", "\n".join(line for line in original.splitlines()
                                           if "sram_clk/CLKO " not in line)),
    ]
    for label, body in bad_inputs:
        scratch.write_text(body)
        try:
            _, failed, incomplete = run(scratch, report_path, ASSUMED_SKEW_PS)
            caught = incomplete
        except SdfError:
            caught = True
        cases.append((label, caught))
    scratch.unlink()

    return sdf_timing.self_test_result(cases, text)


def main():
    parser = argparse.ArgumentParser(description="Hold slack per clock domain from a routed SDF.")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("report", help="JSON report written by nextpnr --report")
    parser.add_argument("--skew", type=float, default=ASSUMED_SKEW_PS, help="assumed clock skew in ps")
    parser.add_argument("--self-test", action="store_true",
                        help="run the good and bad cases on the routed test design given")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.sdf, args.report)
        text, failed, incomplete = run(args.sdf, args.report, args.skew)
    except (OSError, ValueError, SdfError) as error:
        print(f"hold_check: {error}", file=sys.stderr)
        return 2
    print(text)
    if incomplete:
        print("hold_check: incomplete, see above", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
