#!/usr/bin/env python3
# ============================================================================
# run_cases.py — runs testbench cases in parallel and tallies verdicts
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import time

VERDICT = re.compile(r"^(PASS|FAIL) (\S+): (.*)$")
# the first error of a run: a testbench error or a simulator assertion
FIRST_ERROR = re.compile(r"^\d+ ERROR |%Error|%Fatal")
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


# A known miss names the failure that it excuses, as a regular expression
# in quotes that must match the case's first error line.
def parse_miss(line):
    fields = shlex.split(line, comments=True)
    if not fields:
        return None
    if len(fields) < 5 or fields[0] not in ("access", "transit", "selftest"):
        raise ValueError("expected '<access|transit|selftest> <case> <unit> \"<failure pattern>\" <reason>'")
    try:
        pattern = re.compile(fields[3])
    except re.error as error:
        raise ValueError(f"failure pattern {fields[3]!r}: {error}") from None
    return (fields[0], fields[1]), (fields[2], pattern, " ".join(fields[4:]))


def read_misses(path):
    misses = {}
    if path is None:
        return misses
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        try:
            entry = parse_miss(line)
        except ValueError as error:
            sys.exit(f"{path}:{number}: {error}")
        if entry:
            misses[entry[0]] = entry[1]
    return misses


def first_error(output, reason):
    for line in output.splitlines():
        if FIRST_ERROR.search(line):
            return line.strip()
    return reason


# verdict of one case against its known miss, if it has one
def judge(miss, passed, failure, reason):
    if miss is None:
        return ("PASS" if passed else "FAIL"), reason
    unit, pattern, why = miss
    if passed:
        return "FAIL", f"unexpected pass, remove it from the known misses; {reason}"
    if pattern.search(failure):
        return "MISS", f"known miss ({unit}: {why}); {failure}"
    return "FAIL", f"fails otherwise than its known miss /{pattern.pattern}/: {failure}"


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
        reason = f"testbench for {variant} did not build"
        return label, False, reason, 0.0, "", reason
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
        reason = f"no verdict within {wall:.0f} s of wall time"
        return label, False, reason, time.monotonic() - start, "", first_error(output, reason)
    elapsed = time.monotonic() - start
    log.write_text(output)
    verdicts = [VERDICT.match(line) for line in output.splitlines()]
    verdicts = [match for match in verdicts if match and match.group(2) == name]
    report = "\n".join(line for line in output.splitlines() if line.startswith("REPORT "))
    if not verdicts:
        tail = output.strip().splitlines()[-1:] or ["no output"]
        reason = f"no verdict (exit {result.returncode}): {tail[0]}"
        return label, False, reason, elapsed, report, first_error(output, reason)
    passed = verdicts[-1].group(1) == wanted and result.returncode == 0
    reason = verdicts[-1].group(3)
    return label, passed, reason, elapsed, report, first_error(output, reason)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A stand-in testbench binary answers each case as its name says, and the
# runner must pass, excuse and fail them as listed.
FAKE_BINARY = """#!/usr/bin/env python3
import sys
case = next(arg for arg in sys.argv if arg.startswith("+case="))[6:]
if case == "clean":
    print("PASS clean: all packets delivered")
    sys.exit(0)
if case == "assertion":
    print("%Error: rtl/unit.sv:10: Assertion failed in top.u_unit: the recorded fault")
    sys.exit(1)
text = {"recorded": "the recorded fault", "other": "another fault"}.get(case, "a fault")
print(f"1000 NOTE started")
print(f"2000 ERROR {text}")
print(f"FAIL {case}: {text} (1 errors)")
sys.exit(1)
"""

SELF_TEST_CASES = [
    # case, listed as a known miss, expected verdict
    ("clean", False, "PASS"),
    ("recorded", True, "MISS"),
    ("assertion", True, "MISS"),
    ("other", True, "FAIL"),
    ("unlisted", False, "FAIL"),
    ("clean", True, "FAIL"),
]


def self_test():
    import tempfile
    failures = []
    for line in ['access case qm "x" reason', "access case qm x", 'access case qm "(" reason']:
        try:
            parse_miss(line)
            accepted = True
        except ValueError:
            accepted = False
        if accepted != (line.count('"') == 2 and "(" not in line):
            failures.append(f"known-miss line {line!r} {'accepted' if accepted else 'refused'}")
    with tempfile.TemporaryDirectory() as folder:
        root = pathlib.Path(folder)
        binary = root / "build" / "access" / "obj" / "tb_access"
        binary.parent.mkdir(parents=True)
        binary.write_text(FAKE_BINARY)
        binary.chmod(0o755)
        (root / "build" / "access" / "built").touch()
        for name, listed, wanted in SELF_TEST_CASES:
            (root / "cases.txt").write_text(f"access {name}\n")
            misses = f'access {name} unit "the recorded fault" planted\n' if listed else ""
            (root / "misses.txt").write_text(misses)
            result = subprocess.run([sys.executable, __file__, "--build", str(root / "build"), "--jobs", "1",
                                     "--misses", str(root / "misses.txt"), str(root / "cases.txt")],
                                    capture_output=True, text=True)
            lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL ", "MISS "))]
            verdict = lines[0].split()[0] if len(lines) == 1 else "none"
            status_ok = (result.returncode == 0) == (wanted != "FAIL")
            if verdict != wanted or not status_ok:
                failures.append(f"{name} (listed {listed}): {verdict}, exit {result.returncode}, "
                                f"wanted {wanted}\n{result.stdout}{result.stderr}")
    for failure in failures:
        print(f"run_cases self-test: {failure}")
    if failures:
        return 1
    print(f"run_cases self-test: {3 + len(SELF_TEST_CASES)} checks passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--misses", help="known misses: listed failures are not counted")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("list", nargs="?")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.build or not args.list:
        parser.error("--build and a case list are required")

    build = pathlib.Path(args.build).resolve()
    log_dir = build / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    cases = read_list(args.list)
    if not cases:
        sys.exit(f"{args.list}: no cases")
    misses = read_misses(args.misses)
    build_sram_stages(build, cases)

    # A listed case that fails with its recorded failure is a known miss. A
    # listed case that passes, or fails in another way, fails the run, so the
    # list never outlives or widens the fault it names.
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(variant, name, pool.submit(run_one, build, variant, name, options, log_dir))
                   for variant, name, options in cases]
        for variant, name, future in futures:
            label, passed, reason, elapsed, report, failure = future.result()
            verdict, reason = judge(misses.get((variant, name)), passed, failure, reason)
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
