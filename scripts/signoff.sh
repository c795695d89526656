#!/usr/bin/env bash
# make signoff: rebuilds every level to GDS from the committed files, runs the
# sign-off command on the partition and then on the top, and the project's
# own checks on the final netlists and layouts. Each step runs to its end and
# counts as passed or failed; the summary line closes the run, and any failure
# fails it. SIGNOFF_CORES sets the sign-off command's cores: at 12 its pool
# holds all ten timing sessions of the top, so that the four constraint audits
# run side by side (the whole top run took 2 h 8 min on commit e46771c; with 8
# at most three audits ran together).
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-12}
logs=build/make-signoff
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

# A sign-off run passes only with SIGNOFF PASS on its last line.
signoff_pass() {
  local out
  out=$(mktemp)
  signoff run "$@" -j "$cores" --record | tee "$out"
  local status=${PIPESTATUS[0]}
  local last
  last=$(tail -n 1 "$out")
  rm -f "$out"
  [ "$status" -eq 0 ] && [[ "$last" == "SIGNOFF PASS"* ]]
}

# Layout of both levels; the top needs the partition's abstract
step partition-layout make final-partition abstract-partition
step top-layout make final-top

# The sign-off command, one whole run at a time, the partition first
step signoff-partition signoff_pass signoff/eap_partition.toml
step signoff-top signoff_pass signoff/bittern_eap.toml

# The project's own checks, each with its self-test
for target in $SIGNOFF_OWN_CHECKS; do
  step "$target" make "$target"
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
