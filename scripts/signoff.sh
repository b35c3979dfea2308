#!/usr/bin/env bash
# Full build and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"
threads=${NUM_CORES:-8}
passed=0
failed=0
failures=()

# Run one named step, logging to its own file, and count its verdict
step() {
  local name=$1
  shift
  echo "signoff: start $name ($(date +%H:%M))"
  "$@" >"$out/$name.log" 2>&1
  local rc=$?
  if [ "$rc" = 0 ]; then
    echo "signoff: PASS $name"
    passed=$((passed + 1))
  else
    echo "signoff: FAIL $name (exit $rc, log $out/$name.log)"
    tail -n 8 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
  return $rc
}

# partition to GDS and its views, then its sign-off run and own checks. The
# partition closes without its timing ECO (run rdu_partition-route-3), which
# stays a target of its own (make partition-eco).
#
# The partition's sign-off run and checks read only its final database and
# views, so they run beside the top's flow; their verdicts are collected
# after it.
partition_checks() {
  step partition_signoff make partition-signoff
  step partition_trunk make partition-check-trunk
  step partition_padding make partition-check-padding
  step partition_scan_shift make scan-shift-partition
  echo "$passed $failed ${failures[*]}" >"$out/partition_checks.counts"
}
partition_pid=
if step partition_flow make partition-finish NUM_CORES="$threads" && \
   step partition_views make partition-views NUM_CORES="$threads"; then
  passed_before=$passed
  failed_before=$failed
  failures_before=("${failures[@]}")
  passed=0
  failed=0
  failures=()
  partition_checks &
  partition_pid=$!
  passed=$passed_before
  failed=$failed_before
  failures=("${failures_before[@]}")
fi

# verdicts of the partition's checks, which the top's sign-off run reads
collect_partition() {
  [ -n "$partition_pid" ] || return 0
  wait "$partition_pid"
  partition_pid=
  if [ -f "$out/partition_checks.counts" ]; then
    read -r p f rest <"$out/partition_checks.counts"
    passed=$((passed + p))
    failed=$((failed + f))
    [ -n "$rest" ] && failures+=($rest)
  else
    echo "signoff: FAIL partition checks (no verdicts written)"
    failed=$((failed + 1))
    failures+=("partition_checks")
  fi
}

# The frozen top to GDS on the partition's views and its sign-off run. The
# status acknowledge ECO follows on its final database, and the ECO's
# sign-off run and the project's own checks judge the result, which is the
# design as delivered.
if [ -f build/rdu_partition/views/rdu_partition.lef ] && step top_flow make top-finish; then
  collect_partition
  step top_signoff make top-signoff
  if step status_eco make top-status-eco; then
    step status_eco_signoff make top-status-eco-signoff
    step top_trunk make status-eco-top-check-trunk
    step top_padding make status-eco-top-check-padding
    step top_tracks make status-eco-top-check-tracks
    step flat_timing make status-eco-flat-timing
    step clock_insertion make status-eco-clock-insertion
    step vt_share make status-eco-vt-share
    step utilization make status-eco-utilization
    step top_scan_shift make status-eco-scan-shift-top
  fi
fi
step four_state make top-status-eco-source status-eco-four-state
collect_partition

echo "signoff: $passed passed, $failed failed${failures:+ (${failures[*]})}"
[ "$failed" = 0 ]
