#!/usr/bin/env bash
# ============================================================================
# run_model_tests.sh — unit tests, trace replays and DPI check
# ============================================================================
set -u

build=$1
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    printf '%-44s PASS\n' "$1"
    passed=$((passed + 1))
  else
    printf '%-44s FAIL\n' "$1"
    failed=$((failed + 1))
  fi
}

# unit tests
"$build/model_tests" | tee "$build/model_tests.log"
summary=$(tail -n 1 "$build/model_tests.log")
if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
else
  record "unit test summary line" 1
fi

# trace replays: the good trace matches, the planted wrong class is caught
"$build/router_model" trace tests/cases/model/trace_access_basic.txt > "$build/trace_basic.log" 2>&1
record "trace_access_basic" $?
"$build/router_model" trace tests/cases/model/trace_access_wrong_class.txt > "$build/trace_wrong.log" 2>&1
status=$?
grep -q "^1 mismatches$" "$build/trace_wrong.log"
record "trace_access_wrong_class caught" $(( status == 1 && $? == 0 ? 0 : 1 ))

# DPI imports against the C prototypes, through Verilator
"$build/dpi/obj/Vdpi_smoke" > "$build/dpi_smoke.log" 2>&1
grep -q "^dpi smoke: PASS$" "$build/dpi_smoke.log"
record "dpi_smoke" $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
