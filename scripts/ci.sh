#!/usr/bin/env bash
# Continuous-integration steps. Each step runs to its end and counts as passed
# or failed; the summary line closes the run, and any failure fails it.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

# The top's early sign-off takes longest, so it runs beside the other steps.
echo "== top-synthesis-and-early (in the background)"
top_start=$SECONDS
( make top-synth && make early-top ) > "$logs/top-synthesis-and-early.log" 2>&1 &
top_job=$!

step lock-design-bench-coverage-mutants-top signoff run signoff/bittern_eap.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/bittern_eap
step lock-design-bench-coverage-mutants-partition signoff run signoff/eap_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/eap_partition
step reset-skew bash tests/run_reset_skew.sh
step liberty-copy-selftest make ungate-liberty-selftest
step partition-through-global-placement make gpl-partition
step partition-equivalence make equivalence-partition
step partition-early make early-partition
step floorplan-rules make check-floorplan PLACED=build/partition/4_gpl.odb
step floorplan-rules-selftest make check-floorplan-selftest PLACED=build/partition/4_gpl.odb

echo "== top-synthesis-and-early (waiting)"
if wait "$top_job"; then
  passed=$((passed + 1))
  echo "   passed ($((SECONDS - top_start)) s)"
else
  failed=$((failed + 1))
  failures+=("top-synthesis-and-early")
  echo "   FAILED ($((SECONDS - top_start)) s), last lines of $logs/top-synthesis-and-early.log:"
  tail -n 25 "$logs/top-synthesis-and-early.log" | sed 's/^/   | /'
fi

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
