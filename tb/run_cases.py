#!/usr/bin/env python3
# ============================================================================
# run_cases.py — runs testbench cases in parallel and tallies verdicts
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

VERDICT = re.compile(r"^(PASS|FAIL) (\S+): (.*)$")
REPO = pathlib.Path(__file__).resolve().parent.parent

# A case with sram_stages=max runs on its own testbench build, in which the
# SRAM controller has the longest pad slices that it allows. The option is
# also passed on as a plusarg, and the controller stops the run if the
# binary was built without them.
SRAM_STAGES_DIR = "sram_stages_max"
SRAM_STAGES_FLAGS = "+define+SRAM_STAGES_MAX"


def read_list(path):
    cases = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ("access", "transit", "selftest"):
            sys.exit(f"{path}:{number}: expected '<access|transit|selftest> <case> [key=value ...]'")
        options = dict(field.split("=", 1) for field in fields[2:])
        cases.append((fields[0], fields[1], options))
    return cases


def read_misses(path):
    misses = {}
    if path is None:
        return misses
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or fields[0] not in ("access", "transit", "selftest"):
            sys.exit(f"{path}:{number}: expected '<access|transit|selftest> <case> <unit> <reason>'")
        misses[(fields[0], fields[1])] = (fields[2], fields[3])
    return misses


def build_sram_stages(build, cases):
    variants = set()
    for variant, name, options in cases:
        if "sram_stages" not in options:
            continue
        if options["sram_stages"] != "max" or variant == "selftest":
            sys.exit(f"{variant}/{name}: sram_stages takes only 'max', on access or transit")
        variants.add(variant)
    if not variants:
        return
    print(f"building the {' and '.join(sorted(variants))} testbench with sram_stages=max", flush=True)
    subprocess.run(["make", "--no-print-directory", "tb-build", f"TB_DIR={build / SRAM_STAGES_DIR}",
                    f"TB_VARIANTS={' '.join(sorted(variants))}", f"TB_EXTRA_VFLAGS={SRAM_STAGES_FLAGS}"],
                   cwd=REPO, check=False)


def run_one(build, variant, name, options, log_dir):
    tag = ""
    if "sram_stages" in options:
        build = build / SRAM_STAGES_DIR
        tag = "_sram_stages_max"
    binary = build / variant / "obj" / f"tb_{variant}"
    if variant == "selftest":
        binary = build / "selftest" / "obj" / name
    # a planted fault passes only when the testbench reports it
    wanted = options.pop("expect", "PASS")
    label = f"{variant}/{name}" + (" (sram_stages=max)" if tag else "") \
        + ("" if wanted == "PASS" else f" ({wanted} wanted)")
    if not (build / variant / "built").exists() or not binary.exists():
        return label, False, f"testbench for {variant} did not build", 0.0, ""
    limit_us = options.get("limit_us", "2000")
    wall = float(options.get("wall_s", "900"))
    command = [str(binary), f"+case={name}", f"+seed={options.get('seed', '1')}",
               f"+limit_us={limit_us}"]
    command += [f"+{key}={value}" for key, value in options.items()
                if key not in ("seed", "limit_us", "wall_s")]
    log = log_dir / f"{variant}_{name}{tag}{'' if wanted == 'PASS' else '_' + wanted}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=wall,
                                cwd=build / variant)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        log.write_text(output)
        return label, False, f"no verdict within {wall:.0f} s of wall time", time.monotonic() - start, ""
    elapsed = time.monotonic() - start
    log.write_text(output)
    verdicts = [VERDICT.match(line) for line in output.splitlines()]
    verdicts = [match for match in verdicts if match and match.group(2) == name]
    report = "\n".join(line for line in output.splitlines() if line.startswith("REPORT "))
    if not verdicts:
        tail = output.strip().splitlines()[-1:] or ["no output"]
        return label, False, f"no verdict (exit {result.returncode}): {tail[0]}", elapsed, report
    passed = verdicts[-1].group(1) == wanted and result.returncode == 0
    return label, passed, verdicts[-1].group(3), elapsed, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--misses", help="known misses: listed failures are not counted")
    parser.add_argument("list")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    log_dir = build / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    cases = read_list(args.list)
    if not cases:
        sys.exit(f"{args.list}: no cases")
    misses = read_misses(args.misses)
    build_sram_stages(build, cases)

    # A listed case that fails is a known miss. A listed case that passes
    # fails the run, so the list never outlives the fault it names.
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(variant, name, pool.submit(run_one, build, variant, name, options, log_dir))
                   for variant, name, options in cases]
        for variant, name, future in futures:
            label, passed, reason, elapsed, report = future.result()
            miss = misses.get((variant, name))
            if miss and not passed:
                verdict = "MISS"
                reason = f"known miss ({miss[0]}: {miss[1]}); {reason}"
            elif miss:
                verdict = "FAIL"
                reason = f"unexpected pass, remove it from the known misses; {reason}"
                passed = False
            else:
                verdict = "PASS" if passed else "FAIL"
            print(f"{verdict} {label}: {reason} [{elapsed:.0f} s]", flush=True)
            results.append((label, verdict, report))

    if args.report:
        with open(args.report, "w") as out:
            for label, verdict, report in results:
                out.write(f"{label} {verdict}\n{report}\n")

    listed = {(variant, name) for variant, name, _ in cases}
    for variant, name in sorted(set(misses) - listed):
        print(f"FAIL {variant}/{name}: listed as a known miss but not in {args.list}")
        results.append((f"{variant}/{name}", "FAIL", ""))

    passed = sum(1 for _, verdict, _ in results if verdict == "PASS")
    known = sum(1 for _, verdict, _ in results if verdict == "MISS")
    failed = len(results) - passed - known
    print(f"{passed} passed, {failed} failed")
    print(f"{known} known misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
