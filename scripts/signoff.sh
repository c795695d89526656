#!/usr/bin/env bash
# make signoff: rebuilds every level to GDS from the committed files, runs the
# sign-off command on the partition and on the top, and the project's own
# checks on the final netlists and layouts. Each step runs to its end and
# counts as passed or failed; the summary line closes the run, and any failure
# fails it.
#
# Order, with what runs side by side:
#   1. the partition's layout and its abstract;
#   2. the top's layout (its own pinned thread count), beside the partition's
#      sign-off run (SIGNOFF_PARTITION_CORES) and then the partition's own
#      checks (SIGNOFF_PARTITION_CHECKS), which need only the partition;
#   3. the top's sign-off run (SIGNOFF_CORES), beside the own checks that need
#      the top (SIGNOFF_TOP_CHECKS), one at a time.
# Only one sign-off run is ever under way. SIGNOFF_FLAGS is --record by
# default (the figures of both runs are written to runs/signoff.csv) and
# --release for a release run, which compares them with the recorded ones.
set -uo pipefail
cd "$(dirname "$0")/.."

cores_top=${SIGNOFF_CORES:-12}
cores_partition=${SIGNOFF_PARTITION_CORES:-8}
flags=${SIGNOFF_FLAGS:---record}
partition_checks=${SIGNOFF_PARTITION_CHECKS:-}
top_checks=${SIGNOFF_TOP_CHECKS:-}
logs=build/make-signoff
rm -rf "$logs"
mkdir -p "$logs"
order=()

# One step: its output goes to its log, its outcome to NAME.status
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$logs/$name.status"
    echo "== $name passed ($((SECONDS - start)) s)"
  else
    echo "FAILED $((SECONDS - start))" > "$logs/$name.status"
    # one write, so that the lines of a step beside it don't fall in between
    printf '%s\n%s\n' "== $name FAILED ($((SECONDS - start)) s), last lines of $logs/$name.log:" \
      "$(tail -n 25 "$logs/$name.log" | sed 's/^/   | /')"
  fi
}

# A sign-off run passes only with SIGNOFF PASS on its last line.
signoff_pass() {
  local cores=$1
  shift
  local out
  out=$(mktemp)
  # shellcheck disable=SC2086
  signoff run "$@" -j "$cores" $flags | tee "$out"
  local status=${PIPESTATUS[0]}
  local last
  last=$(tail -n 1 "$out")
  rm -f "$out"
  [ "$status" -eq 0 ] && [[ "$last" == "SIGNOFF PASS"* ]]
}

own_checks() {
  local target
  for target in "$@"; do
    step "$target" make "$target"
  done
}

echo "make signoff: sign-off flags $flags, cores $cores_partition (partition) and $cores_top (top)"

# 1. Layout of the partition; the top needs its abstract
order+=(partition-layout)
step partition-layout make final-partition abstract-partition

# 2. The top's layout, beside the partition's sign-off and own checks
order+=(top-layout signoff-partition $partition_checks)
step top-layout make final-top &
top_layout=$!
(
  step signoff-partition signoff_pass "$cores_partition" signoff/eap_partition.toml
  # shellcheck disable=SC2086
  own_checks $partition_checks
) &
partition_group=$!
wait "$top_layout" "$partition_group"

# 3. The top's sign-off, beside the own checks that need the top
order+=(signoff-top $top_checks)
step signoff-top signoff_pass "$cores_top" signoff/bittern_eap.toml &
top_signoff=$!
# shellcheck disable=SC2086
own_checks $top_checks &
top_group=$!
wait "$top_signoff" "$top_group"

# Summary, in the order above
passed=0
failed=0
failures=()
echo "== summary"
for name in "${order[@]}"; do
  if [ -f "$logs/$name.status" ]; then
    read -r outcome seconds < "$logs/$name.status"
  else
    outcome=FAILED
    seconds="no outcome written"
  fi
  printf '   %-26s %s (%s s)\n' "$name" "$outcome" "$seconds"
  if [ "$outcome" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
