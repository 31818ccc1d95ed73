#!/bin/bash
# ============================================================================
# check.sh — build and run one Murphi model, judge its verdict
# ============================================================================

set -u -o pipefail

# check.sh pass|fail MODEL.m OUTDIR [-DSWITCH ...]

expect=$1
model=$2
outdir=$3
shift 3

limit=${MURPHI_TIMEOUT:-300}
# Broken variants run on one thread, so the first error found is the same on
# every run.
threads=${MURPHI_THREADS:-3}
[ "$expect" = fail ] && threads=1
name=$(basename "$model" .m)$(printf '%s' "$*" | tr -d ' ' | tr '=' '_')
mkdir -p "$outdir"

# Preprocess, generate, compile
if ! cpp -x c -P -undef -nostdinc "$@" "$model" > "$outdir/$name.m"; then
  echo "$name: FAIL (preprocessor)"
  exit 1
fi
if ! rumur --threads "$threads" --colour off "$outdir/$name.m" \
       --output "$outdir/$name.c" > "$outdir/$name.rumur.log" 2>&1; then
  echo "$name: FAIL (rumur, see $outdir/$name.rumur.log)"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread; then
  echo "$name: FAIL (compile)"
  exit 1
fi

# Run
start=$(date +%s.%N)
timeout "$limit" "$outdir/$name" > "$outdir/$name.log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')

summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$outdir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
first_error=$(grep -A2 'error trace for the error' "$outdir/$name.log" | grep -v '^[[:space:]]*$' | sed -n 2p | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')
if grep -q 'liveness property .* violated' "$outdir/$name.log"; then
  first_error=$(grep -m1 'liveness property .* violated' "$outdir/$name.log" | sed 's/^[[:space:]]*//')
fi
states=$(printf '%s' "$summary" | awk '{print $1}')
printf -v seconds '%.1f' "$seconds"

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL (did not finish in ${limit} s)"
  exit 1
fi

# A passing model must finish with no error and a non-zero state count. A
# broken variant must stop on an error of its own, not on a time-out.
case "$expect" in
  pass)
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$outdir/$name.log" \
       && [ -n "$states" ] && [ "$states" -gt 0 ]; then
      echo "$name: PASS, $summary, ${seconds} s"
      exit 0
    fi
    echo "$name: FAIL, status $status, ${first_error:-no verdict}, ${summary:-no state count}"
    exit 1
    ;;
  fail)
    if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$outdir/$name.log" \
       && [ -n "$states" ]; then
      echo "$name: FAILS AS EXPECTED, $first_error, $summary, ${seconds} s"
      exit 0
    fi
    echo "$name: FAIL, broken variant was not caught (status $status)"
    exit 1
    ;;
  *)
    echo "usage: check.sh pass|fail MODEL.m OUTDIR [-DSWITCH ...]"
    exit 2
    ;;
esac
