#!/usr/bin/env python3
# ============================================================================
# cdc_check.py — routed delay of every listed clock crossing
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import sdf_timing  # noqa: E402
from sdf_timing import SdfError  # noqa: E402

SECTION = "Clock Crossings"
KINDS = ("path", "memory", "static")
RAM_CELLS = {"DP16KD"}
MACHINE_NAME = re.compile(r"\$|_(LUT4|TRELLIS_FF|CCU2C|DPR16X4)_")


# ----------------------------------------------------------------------------
# Crossing list of the specification
# ----------------------------------------------------------------------------
def spec_rows(path):
    # rows of the first simple table under the section title, columns by the rule line
    lines = pathlib.Path(path).read_text().splitlines()
    start = next((i for i, line in enumerate(lines)
                  if re.match(r"^[0-9.]+ " + SECTION + "$", line.strip())), None)
    if start is None:
        raise SdfError(f"{path}: no section '{SECTION}'")
    rules = [i for i in range(start, len(lines)) if re.match(r"^=+( +=+)+$", lines[i])][:3]
    if len(rules) < 3:
        raise SdfError(f"{path}: no crossing table in section '{SECTION}'")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][a:b if k < len(spans) - 1 else None].strip()
              for k, (a, b) in enumerate(spans)]
    if header != ["No.", "From", "To", "Signal and synchronizer", "Bound"]:
        raise SdfError(f"{path}: crossing table header is {header}")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[a:b if k < len(spans) - 1 else None].strip() for k, (a, b) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        else:
            raise SdfError(f"{path}: crossing table starts with a continuation line")
    return rows


def names(text):
    return text.replace("``", "").strip()


def bound_values(text):
    text = text.strip()
    if text == "none":
        return [None]
    if text == "period of the domain":
        return ["period"]
    values = re.findall(r"^([0-9.]+) ns$", text) or re.findall(r"([0-9.]+) ns", text)
    if not values or re.sub(r"[0-9.]+ ns", "", text).strip(", ") != "":
        raise SdfError(f"unparsed bound '{text}'")
    return [float(value) for value in values]


def directions(rows):
    # (number, from, to, bound) for each direction of every listed crossing
    result = []
    for number, source, sink, _, bound in rows:
        bounds = bound_values(bound)
        if names(sink) == "the other":
            ends = [names(part) for part in source.split(",")]
            if len(ends) != 2 or len(bounds) != 2:
                raise SdfError(f"crossing {number}: two domains and two bounds expected")
            result += [(number, ends[0], ends[1], bounds[0]), (number, ends[1], ends[0], bounds[1])]
        elif "," in names(sink):
            if len(bounds) != 1:
                raise SdfError(f"crossing {number}: one bound expected")
            result += [(number, names(source), names(part), bounds[0]) for part in sink.split(",")]
        else:
            if len(bounds) != 1:
                raise SdfError(f"crossing {number}: one bound expected")
            result.append((number, names(source), names(sink), bounds[0]))
    return result


def read_rules(path):
    # domain names and the match rule of every crossing direction, tab separated
    domains, rules = {}, {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "domain" and len(fields) == 3:
            domains[fields[1]] = re.compile(fields[2])
        elif fields[0] == "crossing" and len(fields) == 6 and fields[4] in KINDS:
            key = tuple(fields[1:4])
            if key in rules:
                raise SdfError(f"{path} line {number}: crossing {key} given twice")
            rules[key] = (fields[4], re.compile(fields[5]))
        else:
            raise SdfError(f"{path} line {number}: unparsed: {line}")
    for key in rules:
        for name in key[1:]:
            if name not in domains:
                raise SdfError(f"{path}: domain '{name}' of crossing {key[0]} is not defined")
    return domains, rules


# ----------------------------------------------------------------------------
# Crossings in the routed design
# ----------------------------------------------------------------------------
def register_names(path):
    # the named nets on each flip-flop's D and Q, because packing often names
    # the cell after a downstream LUT instead of the register itself
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SdfError(f"{path}: no single top module")
    bit_names = collections.defaultdict(list)
    for name, net in tops[0].get("netnames", {}).items():
        if MACHINE_NAME.search(name):
            continue
        for index, bit in enumerate(net["bits"]):
            bit_names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
    names = {}
    for cell, body in tops[0].get("cells", {}).items():
        if body.get("type") != "TRELLIS_FF":
            continue
        found = set()
        for port in ("DI", "Q"):
            for bit in body.get("connections", {}).get(port, []):
                found.update(bit_names.get(bit, []))
        names[cell] = ",".join(sorted(found))
    return names


def label(node, names):
    alias = names.get(node[0], "")
    return sdf_timing.node_name(node) + (f" {{{alias}}}" if alias else "")


def crossings(design):
    # (source domain, endpoint) of every register input reached from another domain
    starts = collections.defaultdict(list)
    for domain, node, _, _ in design.launch_points():
        starts[domain].append(node)
    reached = {domain: design.reached(nodes) for domain, nodes in starts.items()}
    found = []
    for (cell, port, clock) in design.checks:
        capture = design.domain(cell, clock)[0]
        for domain, nodes in reached.items():
            if domain != capture and (cell, port) in nodes:
                found.append((domain, capture, (cell, port)))
    return found


def group(node):
    # instance path without bit numbers and packing suffixes
    name = re.sub(r"_(TRELLIS_FF|LUT4|CCU2C)(_.*)?$", "", node[0])
    name = re.sub(r"\.[0-9]+\.[0-9]+(_.*)?$", "", name.replace("$tr_io", ""))
    return re.sub(r"\[[0-9]+\]", "[i]", name) + "/" + node[1]


def analyse(design, periods, rows, domains, rules, names):
    memo = {}
    wanted = directions(rows)
    problems = []
    listed = {key for key in rules}
    for number, source, sink, _ in wanted:
        if (number, source, sink) not in listed:
            problems.append(f"crossing {number} {source} -> {sink}: no match rule in the crossing data")
    for key in listed - {(n, s, t) for n, s, t, _ in wanted}:
        problems.append(f"crossing {key[0]} {key[1]} -> {key[2]}: match rule for a crossing not in the specification")

    results = {(n, s, t): {"bound": b, "endpoints": 0, "logic": 0, "late": None, "early": None, "worst": None, "over": 0}
               for n, s, t, b in wanted}
    unlisted = collections.Counter()
    examples = {}
    for source_domain, capture, node in crossings(design):
        sources = design.latest_sources(node, memo)
        late, early, start = sources[source_domain]
        text = f"{label(start, names)} -> {label(node, names)}"
        key = next((key for key, (kind, pattern) in rules.items()
                    if kind == "path" and key in results
                    and domains[key[1]].search(source_domain) and domains[key[2]].search(capture)
                    and pattern.search(text)), None)
        if key is None:
            unlisted[(source_domain, capture, group(start), group(node))] += 1
            examples.setdefault((source_domain, capture, group(start), group(node)), text)
            continue
        entry = results[key]
        bound = entry["bound"]
        if bound == "period":
            if capture not in periods:
                problems.append(f"crossing {key[0]}: no period for {capture}")
                continue
            bound = periods[capture]
        entry["endpoints"] += 1
        # a flip-flop's DI input comes from the LUT of its slice
        entry["logic"] += node[1] == "DI"
        if bound is not None and late / 1000.0 > bound:
            entry["over"] += 1
        if entry["late"] is None or late - (bound or 0) * 1000.0 > entry["worst"][0]:
            entry["worst"] = (late - (bound or 0) * 1000.0, text, bound)
        entry["late"] = late if entry["late"] is None else max(entry["late"], late)
        entry["early"] = early if entry["early"] is None else min(entry["early"], early)

    for key, (kind, pattern) in rules.items():
        if key not in results or kind == "path":
            continue
        entry = results[key]
        if kind == "memory":
            for cell, cell_kind in design.cell_type.items():
                if cell_kind in RAM_CELLS and pattern.search(cell):
                    clocks = {design.domain(cell, port)[0] for port in design.clock_ports[cell_kind]
                              if (cell, port) in design.driver}
                    if any(domains[key[1]].search(c) for c in clocks) and any(domains[key[2]].search(c) for c in clocks):
                        entry["endpoints"] += 1
        else:
            for node in design.driver:
                if pattern.search(sdf_timing.node_name(node)):
                    found = {d: v for d, v in design.latest_sources(node, memo).items() if domains[key[1]].search(d)}
                    for late, early, start in found.values():
                        entry["endpoints"] += 1
                        entry["late"] = late if entry["late"] is None else max(entry["late"], late)
                        entry["early"] = early if entry["early"] is None else min(entry["early"], early)
                        entry["worst"] = (late, f"{sdf_timing.node_name(start)} -> {sdf_timing.node_name(node)}", None)
    return results, unlisted, examples, problems


def shorten(text):
    # at most three register names of each end
    return re.sub(r"\{([^}]*)\}", lambda match: "{" + ",".join(match.group(1).split(",")[:3]) + "}", text)


def report(results, unlisted, examples, problems, rules):
    lines = [f"{'No.':<4} {'from':<18} {'to':<18} {'kind':<7} {'ends':>5} {'logic':>5} {'late ns':>8} "
             f"{'early ns':>8} {'bound ns':>9}  result"]
    failed = False
    for key, entry in results.items():
        number, source, sink = key
        kind = rules[key][0] if key in rules else "-"
        bound = entry["bound"]
        bound_text = "none" if bound is None else ("period" if bound == "period" else f"{bound:.2f}")
        if not entry["endpoints"]:
            result = "NOT FOUND"
            failed = True
        elif kind == "memory":
            result = "pass, through the RAM array"
        elif entry["over"]:
            result = f"FAIL, {entry['over']} over"
            failed = True
        else:
            result = "pass"
        late = "-" if entry["late"] is None else f"{entry['late'] / 1000.0:.3f}"
        early = "-" if entry["early"] is None else f"{entry['early'] / 1000.0:.3f}"
        lines.append(f"{number:<4} {source[:18]:<18} {sink[:18]:<18} {kind:<7} {entry['endpoints']:5d} "
                     f"{entry['logic']:5d} {late:>8} {early:>8} {bound_text:>9}  {result}")
    lines.append("")
    for key, entry in results.items():
        if entry["worst"] and entry["worst"][1]:
            lines.append(f"crossing {key[0]} {key[1]} -> {key[2]}, latest: {shorten(entry['worst'][1])}")
    if unlisted:
        failed = True
        lines += ["", f"{sum(unlisted.values())} register inputs take data from another domain outside every "
                  "listed crossing:"]
        for (source, capture, start, end), count in sorted(unlisted.items()):
            lines.append(f"  {count:5d}  {source} -> {capture}  {start} -> {end}")
            lines.append(f"         for example {shorten(examples[(source, capture, start, end)])}")
    if problems:
        failed = True
        lines += [""] + problems
    return "\n".join(lines), failed


def run(sdf, report_path, spec, rules_path, netlist, edit=None):
    design = sdf_timing.Design()
    design.read(sdf)
    names = register_names(netlist)
    periods = sdf_timing.clock_periods(report_path)
    rows = spec_rows(spec)
    domains, rules = read_rules(rules_path)
    if edit:
        rows, rules = edit(rows, rules)
    results, unlisted, examples, problems = analyse(design, periods, rows, domains, rules, names)
    return report(results, unlisted, examples, problems, rules)


def self_test(sdf, report_path, spec, rules_path, netlist):
    def tight_bound(rows, rules):
        return [row[:4] + ["0.10 ns"] if row[0] == "1" else row for row in rows], rules

    def missing(rows, rules):
        changed = dict(rules)
        key = next(k for k in rules if k[0] == "2")
        changed[key] = (rules[key][0], re.compile("no_such_register"))
        return rows, changed

    def unlisted(rows, rules):
        return [row for row in rows if row[0] != "2"], {k: v for k, v in rules.items() if k[0] != "2"}

    cases = []
    text, failed = run(sdf, report_path, spec, rules_path, netlist)
    cases.append(("routed test design passes", not failed))
    for label, edit, expect in [("bound below the routed delay fails", tight_bound, "FAIL, "),
                                ("crossing missing from the design fails", missing, "NOT FOUND"),
                                ("crossing left out of the list fails", unlisted, "outside every listed")]:
        bad_text, failed = run(sdf, report_path, spec, rules_path, netlist, edit)
        cases.append((label, failed and expect in bad_text))
    try:
        run(sdf, report_path, spec, rules_path, netlist,
            lambda rows, rules: ([row[:4] + ["soon"] if row[0] == "1" else row for row in rows], rules))
        cases.append(("unparsed bound fails", False))
    except SdfError:
        cases.append(("unparsed bound fails", True))
    return sdf_timing.self_test_result(cases, text)


def main():
    parser = argparse.ArgumentParser(description="Check every listed clock crossing against its bound.")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("report", help="JSON report written by nextpnr --report")
    parser.add_argument("netlist", help="JSON netlist that nextpnr placed, for register names")
    parser.add_argument("--spec", default="doc/specification.rst", help="document holding the crossing table")
    parser.add_argument("--rules", default="constraints/crossings.tsv", help="match rule of every crossing")
    parser.add_argument("--self-test", action="store_true",
                        help="run the good and bad cases on the routed test design given")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        if args.self_test:
            return self_test(args.sdf, args.report, args.spec, args.rules, args.netlist)
        text, failed = run(args.sdf, args.report, args.spec, args.rules, args.netlist)
    except (OSError, ValueError, SdfError) as error:
        print(f"cdc_check: {error}", file=sys.stderr)
        return 2
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
