#!/usr/bin/env python3
# ============================================================================
# release_compare.py — release figures against an earlier release
# ============================================================================

import argparse
import json
import pathlib
import re
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import report  # noqa: E402
import run_record  # noqa: E402

IMAGES       = ("access", "transit")
UPLINK_PORTS = 4
GLOBAL_NET   = "$glbnet$"
CLOCKS       = [("core_clk", "core_clk"), ("sram_clk", "sram_clk"), ("tx_sclk", "tx_sclk")] + \
               [(f"rx_sclk[{port}]", f"u_core.u_uplink.g_port[{port}].u_port.rx_sclk") for port in range(UPLINK_PORTS)]
UPLINK       = [label for label, _ in CLOCKS if label.startswith("rx_sclk")]

# The timing table of a record rounds Fmax and targets to two decimals, so
# the table and the figure block may differ by that much, and a target
# counts as lowered only beyond it.
ROUNDING     = 0.0051

TITLE      = re.compile(r"^# Place and Route, (Access|Transit) Variant, Seed ([0-9]+)$", re.M)
TIMING_ROW = re.compile(r"^\| `([^`]+)` \| ([0-9.]+) \| ([0-9.]+) \| (pass|FAIL) \|$", re.M)
FOLDER     = re.compile(r"(?:^|/)(access|transit)/pnr-s([0-9]+)-[^/]*/?$")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# One seed from a run record
# ----------------------------------------------------------------------------
def read_record(path):
    path = pathlib.Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: record cannot be read ({error.strerror})")
    title = TITLE.search(text)
    if not title:
        raise InputError(f"{path}: no place and route title naming the image and seed")
    blocks = run_record.FIGURES.findall(text)
    if len(blocks) != 1:
        raise InputError(f"{path}: {len(blocks)} figure blocks, one expected")
    try:
        figures = json.loads(blocks[0])
    except ValueError as error:
        raise InputError(f"{path}: figure block does not parse ({error})")
    if not isinstance(figures, dict) or not isinstance(figures.get("status"), str):
        raise InputError(f"{path}: figure block has no status")

    seed = {"image": title.group(1).lower(), "seed": int(title.group(2)),
            "routed": figures["status"].startswith("routed"), "comb": figures.get("COMB"), "clocks": {}}
    if seed["comb"] is not None and not isinstance(seed["comb"], int):
        raise InputError(f"{path}: COMB is not a cell count")
    if not seed["routed"]:
        return seed
    if seed["comb"] is None:
        raise InputError(f"{path}: routed record without COMB")

    fmax = figures.get("fmax")
    if not isinstance(fmax, dict):
        raise InputError(f"{path}: routed record without Fmax figures")
    table = {name: (float(target), float(shown), result) for name, target, shown, result in TIMING_ROW.findall(text)}
    for label, net in CLOCKS:
        name = GLOBAL_NET + net
        if not isinstance(fmax.get(name), (int, float)):
            raise InputError(f"{path}: clock {label} missing from the figure block")
        if name not in table:
            raise InputError(f"{path}: clock {label} missing from the timing table")
        achieved = float(fmax[name])
        target, shown, result = table[name]
        if abs(achieved - shown) > ROUNDING:
            raise InputError(f"{path}: clock {label} is {shown:.2f} MHz in the table and {achieved:.4f} in the figure block")
        met = result == "pass"
        if (met and achieved < target - ROUNDING) or (not met and achieved > target + ROUNDING):
            raise InputError(f"{path}: clock {label} marked {result} at {achieved:.2f} MHz against {target:.2f}")
        seed["clocks"][label] = (achieved, target, met)
    return seed


# ----------------------------------------------------------------------------
# One seed from a place and route folder
# ----------------------------------------------------------------------------
def read_folder(path):
    match = FOLDER.search(str(path))
    if not match:
        raise InputError(f"{path}: not a place and route folder")
    folder = pathlib.Path(path)
    seed = {"image": match.group(1), "seed": int(match.group(2)),
            "routed": False, "comb": None, "clocks": {}}
    if not folder.is_dir():
        return seed
    try:
        state, _, outcome, _ = run_record.pnr_outcome(folder, None)
    except (ValueError, IndexError):
        raise InputError(f"{path}: pnr.status does not parse")
    # a run stopped before make wrote its status has no outcome
    clocks, usage = outcome if outcome is not None else (None, None)
    if usage:
        seed["comb"] = usage[0][2]
    seed["routed"] = state.startswith("routed")
    if not seed["routed"]:
        return seed

    found = {name: (achieved, constraint) for name, achieved, constraint in clocks}
    for label, net in CLOCKS:
        if GLOBAL_NET + net not in found:
            raise InputError(f"{path}: clock {label} missing from report.json")
        achieved, constraint = found[GLOBAL_NET + net]
        seed["clocks"][label] = (achieved, constraint, achieved >= constraint)
    return seed


def read_inputs(inputs, seeds, complete):
    results = {image: {} for image in IMAGES}
    for name in inputs:
        seed = read_record(name) if str(name).endswith(".md") else read_folder(name)
        if seed["seed"] not in seeds:
            raise InputError(f"{name}: {seed['image']} seed {seed['seed']} was not attempted")
        if seed["seed"] in results[seed["image"]]:
            raise InputError(f"{name}: second result for {seed['image']} seed {seed['seed']}")
        results[seed["image"]][seed["seed"]] = seed

    # an attempted seed without a result counts as not routed
    for image in IMAGES:
        for number in seeds:
            if number not in results[image]:
                if complete:
                    raise InputError(f"no record for {image} seed {number}")
                results[image][number] = {"image": image, "seed": number, "routed": False, "comb": None, "clocks": {}}
    return results


# ----------------------------------------------------------------------------
# Figures of one release
# ----------------------------------------------------------------------------
def summarize(results):
    summary = {}
    for image in IMAGES:
        seeds = list(results[image].values())
        routed = [seed for seed in seeds if seed["routed"]]
        figures = {"attempted": len(seeds), "routed": len(routed), "clocks": {}}
        for label, _ in CLOCKS:
            values = [seed["clocks"][label] for seed in routed]
            if values:
                figures["clocks"][label] = (max(value[0] for value in values),
                                            min(value[1] for value in values),
                                            any(value[2] for value in values))
        counts = [sum(seed["clocks"][label][2] for label in UPLINK) for seed in routed]
        figures["uplink best"] = max(counts) if counts else None
        figures["uplink met"] = sum(counts)
        figures["uplink total"] = len(routed) * UPLINK_PORTS
        fills = [seed["comb"] for seed in seeds if seed["comb"] is not None]
        figures["comb"] = max(fills) if fills else None
        summary[image] = figures
    return summary


def clock_text(figure):
    if figure is None:
        return "none"
    return f"{figure[0]:.2f}" + (" met" if figure[2] else "")


def compare(baseline, new, name):
    rows = []

    def row(key, before, after, ok, note=""):
        rows.append((key, before, after, ok, note))

    for image in IMAGES:
        old, now = baseline[image], new[image]
        for label, _ in CLOCKS:
            before, after = old["clocks"].get(label), now["clocks"].get(label)
            note = ""
            if before is None:
                ok = True
            elif after is None:
                ok = False
            elif after[1] < before[1] - ROUNDING:
                ok, note = False, f"target lowered from {before[1]:.2f} to {after[1]:.2f} MHz"
            elif before[2]:
                ok = after[2]
            else:
                ok = after[2] or after[0] >= before[0]
            row(f"{image} {label}", clock_text(before), clock_text(after), ok, note)

        row(f"{image} seeds routed", f"{old['routed']} of {old['attempted']}", f"{now['routed']} of {now['attempted']}",
            now["routed"] >= old["routed"])

        before, after = old["uplink best"], now["uplink best"]
        row(f"{image} uplink clocks met on one seed", "none" if before is None else f"{before} of {UPLINK_PORTS}",
            "none" if after is None else f"{after} of {UPLINK_PORTS}", before is None or (after or 0) >= before)

        before, after = old["comb"], now["comb"]
        row(f"{image} TRELLIS_COMB", "none" if before is None else f"{before:,}",
            "none" if after is None else f"{after:,}", before is None or (after is not None and after <= before))

    before = sum(baseline[image]["uplink met"] for image in IMAGES)
    after = sum(new[image]["uplink met"] for image in IMAGES)
    row("both uplink clocks met", f"{before} of {sum(baseline[image]['uplink total'] for image in IMAGES)}",
        f"{after} of {sum(new[image]['uplink total'] for image in IMAGES)}", after >= before)

    lines = [f"{'figure':<38} {name:>16} {'this run':>16}  result"]
    for key, before, after, ok, note in rows:
        lines.append(f"{key:<38} {before:>16} {after:>16}  {'pass' if ok else 'FAIL'}" + (f"  {note}" if note else ""))
    worse = [key for key, _, _, ok, _ in rows if not ok]
    lines.append(f"comparison with {name}: " + ("passed, no figure worse" if not worse else
                                               f"FAILED, {len(worse)} of {len(rows)} figures worse"))
    return lines, worse


def run(baseline_inputs, inputs, seeds, name):
    baseline = summarize(read_inputs(baseline_inputs, seeds, complete=True))
    new = summarize(read_inputs(inputs, seeds, complete=False))
    return compare(baseline, new, name)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def load_cases(path):
    cases = []
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: case table cannot be read ({error.strerror})")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[2].split():
            raise InputError(f"{path}:{number}: line does not parse")
        label, seeds, inputs, expected = fields
        cases.append((label, [int(seed) for seed in seeds.split()], inputs.split(), expected.strip()))
    if not cases:
        raise InputError(f"{path}: no case")
    return cases


def outcome(baseline_inputs, inputs, seeds):
    try:
        _, worse = run(baseline_inputs, inputs, seeds, "baseline")
    except InputError:
        return "error"
    return ", ".join(worse) if worse else "pass"


def edited(records, folder, image, seed, change):
    # a copy of the record set with one record changed, or left out unwritten
    copies = []
    for source in records:
        text = pathlib.Path(source).read_text()
        target = folder / pathlib.Path(source).name
        copies.append(str(target))
        if f"{image.capitalize()} Variant, Seed {seed}\n" in text:
            text = change(text)
            if text is None:
                continue
        target.write_text(text)
    return copies


def figure_edit(key, value):
    def change(text):
        block = run_record.FIGURES.search(text)
        figures = json.loads(block.group(1))
        parent = figures[key[0]] if len(key) == 2 else figures
        if value is None:
            del parent[key[-1]]
        else:
            parent[key[-1]] = value
        return text[:block.start(1)] + json.dumps(figures, sort_keys=True) + text[block.end(1):]
    return change


def clock_edit(net, fmax=None, target=None):
    # one clock changed alike in the figure block and the timing table
    name = GLOBAL_NET + net
    row = re.compile(r"^\| `" + re.escape(name) + r"` \| ([0-9.]+) \| ([0-9.]+) \| (?:pass|FAIL) \|$", re.M)

    def change(text):
        if fmax is not None:
            text = figure_edit(("fmax", name), fmax)(text)

        def line(match):
            goal = float(match.group(1)) if target is None else target
            value = float(match.group(2)) if fmax is None else fmax
            return f"| `{name}` | {goal:.2f} | {value:.2f} | {'pass' if value >= goal else 'FAIL'} |"
        return row.sub(line, text)
    return change


def folder_set(records, base):
    # place and route folders that hold the figures of the records
    folders = []
    for source in records:
        seed = read_record(source)
        folder = pathlib.Path(base) / seed["image"] / f"pnr-s{seed['seed']}-static-fp0"
        folder.mkdir(parents=True)
        fmax = {GLOBAL_NET + net: {"achieved": seed["clocks"][label][0], "constraint": seed["clocks"][label][1]}
                for label, net in CLOCKS}
        usage = {bel: {"used": 100, "available": 1000} for _, bel in report.UTILIZATION}
        usage["TRELLIS_COMB"]["used"] = seed["comb"]
        (folder / "report.json").write_text(json.dumps({"fmax": fmax, "utilization": usage}))
        log = "".join(f"Info: Max frequency for clock '{name}': {entry['achieved']:.2f} MHz "
                      f"({'PASS' if entry['achieved'] >= entry['constraint'] else 'FAIL'} at {entry['constraint']:.2f} MHz)\n"
                      for name, entry in fmax.items())
        (folder / "pnr.log").write_text("Info: Routing complete.\n" + log + "Info: Program finished normally.\n")
        (folder / "pnr.status").write_text("1 1000\n")
        folders.append(str(folder))
    return folders


def self_test(case_table, baseline_inputs):
    results = []
    for label, seeds, inputs, expected in load_cases(case_table):
        results.append((label, outcome(baseline_inputs, inputs, seeds), expected))

    seeds = [1, 2, 3, 4]
    synthetic = [
        ("record file missing", lambda text: None, "access", 3, "error"),
        ("record without figure block", lambda text: run_record.FIGURES.sub("", text), "access", 3, "error"),
        ("figure block cut short", lambda text: text.replace('"status"', '"status'), "access", 3, "error"),
        ("clock missing from the figure block",
         figure_edit(("fmax", GLOBAL_NET + CLOCKS[5][1]), None), "access", 3, "error"),
        ("clock missing from the timing table",
         lambda text: re.sub(r"^\| `\$glbnet\$tx_sclk`.*\n", "", text, flags=re.M), "transit", 1, "error"),
        ("timing table and figure block disagree",
         lambda text: text.replace("| 140.02 | 126.02 | FAIL |", "| 140.02 | 126.10 | FAIL |"), "access", 4, "error"),
        ("routed record without COMB", figure_edit(("COMB",), None), "transit", 2, "error"),
        ("record of a seed not attempted",
         lambda text: text.replace("Access Variant, Seed 4", "Access Variant, Seed 5"), "access", 4, "error"),
        ("seed not routed", figure_edit(("status",), "stopped at the wall-clock limit of 5400 s"),
         "access", 2, "access seeds routed, both uplink clocks met"),
        ("best clock slower by 0.01 MHz", clock_edit("core_clk", fmax=63.43), "transit", 2, "transit core_clk"),
        ("met clock no longer met", clock_edit("sram_clk", fmax=133.0), "access", 4, "access sram_clk"),
        ("one logic cell more", figure_edit(("COMB",), 56473), "transit", 3, "transit TRELLIS_COMB"),
        ("target lowered", clock_edit("tx_sclk", target=120.0), "access", 4, "access tx_sclk"),
        ("faster clock and fewer cells",
         lambda text: figure_edit(("COMB",), 68000)(clock_edit("core_clk", fmax=52.5)(text)), "access", 3, "pass"),
        ("copies unchanged", lambda text: text, "access", 1, "pass"),
    ]
    with tempfile.TemporaryDirectory() as base:
        for number, (label, change, image, seed, expected) in enumerate(synthetic):
            folder = pathlib.Path(base) / f"case{number}"
            folder.mkdir()
            inputs = edited(baseline_inputs, folder, image, seed, change)
            results.append((label, outcome(baseline_inputs, inputs, seeds), expected))
        results.append(("second record for one seed",
                        outcome(baseline_inputs, baseline_inputs + baseline_inputs[:1], seeds), "error"))

        # transit seed 1 alone meets rx_sclk[3] and three uplink clocks
        lost = ("transit rx_sclk[3], transit seeds routed, transit uplink clocks met on one seed, "
                "both uplink clocks met")
        folders = folder_set(baseline_inputs, pathlib.Path(base) / "folders")
        results.append(("folders of the baseline", outcome(baseline_inputs, folders, seeds), "pass"))
        first = next(folder for folder in folders if folder.endswith("transit/pnr-s1-static-fp0"))
        others = [folder for folder in folders if folder != first]
        results.append(("folder missing", outcome(baseline_inputs, others + [first + "-absent"], seeds), lost))
        log = pathlib.Path(first) / "pnr.log"
        log.write_text(log.read_text().replace("Info: Routing complete.\n", ""))
        results.append(("folder without completed routing", outcome(baseline_inputs, folders, seeds), lost))
        log.write_text(log.read_text().replace("Info: Program finished normally.\n", ""))
        results.append(("folder without a normal finish", outcome(baseline_inputs, folders, seeds), lost))
        (pathlib.Path(first) / "pnr.status").unlink()
        (pathlib.Path(first) / "report.json").unlink(missing_ok=True)
        results.append(("folder stopped before its status", outcome(baseline_inputs, folders, seeds), lost))
        (pathlib.Path(first) / "pnr.status").write_text("routed\n")
        results.append(("pnr.status unparsed", outcome(baseline_inputs, folders, seeds), "error"))

    for label, got, expected in results:
        print(f"self-test {'ok' if got == expected else 'FAILED'}: {label}"
              + ("" if got == expected else f" (expected {expected}, got {got})"))
    failed = sum(got != expected for _, got, expected in results)
    print(f"self-test: {len(results) - failed} of {len(results)} cases as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the figures of a release with those of an earlier one.")
    parser.add_argument("inputs", nargs="*", help="place and route folders or run records of the new release")
    parser.add_argument("--baseline", action="append", required=True, metavar="RECORD",
                        help="a run record of the earlier release, once for each")
    parser.add_argument("--name", default="baseline", help="name of the earlier release in the output")
    parser.add_argument("--seeds", default="1 2 3 4", help="seeds attempted on each image, by both releases")
    parser.add_argument("--self-test", metavar="CASES", help="run the self-test on this case table")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.self_test, args.baseline)
        if not args.inputs:
            parser.error("no place and route folder or run record given")
        try:
            seeds = [int(seed) for seed in re.split(r"[,\s]+", args.seeds.strip())]
        except ValueError:
            parser.error(f"--seeds {args.seeds} is not a list of seeds")
        lines, worse = run(args.baseline, args.inputs, seeds, args.name)
    except InputError as error:
        print(f"release_compare: {error}", file=sys.stderr)
        print(f"comparison with {args.name}: could not run")
        return 2
    except Exception as error:  # a crash must not read as a list of worse figures
        print(f"release_compare: {type(error).__name__}: {error}", file=sys.stderr)
        print(f"comparison with {args.name}: could not run")
        return 2
    print("\n".join(lines))
    return 1 if worse else 0


if __name__ == "__main__":
    sys.exit(main())
