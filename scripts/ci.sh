#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${NUM_CORES:-4}
passed=0
failed=0

# Run one named step in the background, logging to its own file
step() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" >"$out/$name.log" 2>&1; echo $? >"$out/$name.rc" ) &
}

# Report one finished step
verdict() {
  local name=$1
  local rc
  rc=$(cat "$out/$name.rc" 2>/dev/null || echo missing)
  if [ "$rc" = 0 ]; then
    echo "ci: PASS $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name (exit $rc, log $out/$name.log)"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Start the function checks and both flows side by side
step model python3 -m unittest discover -s model -p 'test_*.py' -v
step top_function signoff run signoff/tincal_rdu.toml --only lock,design,bench,coverage,mutants --out "$out/so_top_function"
step partition_function signoff run signoff/rdu_partition.toml --only lock,design,bench,coverage,mutants --out "$out/so_partition_function"
step status_eco_function bash -c "make top-status-eco-source && signoff run signoff/tincal_rdu_eco.toml --only lock,design,bench,coverage,mutants --out $out/so_status_eco_function"
step partition_flow make ci-partition NUM_CORES="$threads" EARLY_OUT="$out/so_partition_early"
wait

# The top's synthesis reads views of the partition placed above
if [ "$(cat "$out/partition_flow.rc")" = 0 ]; then
  step top_flow make ci-top NUM_CORES="$threads" TOP_EARLY_OUT="$out/so_top_early"
  wait
fi

for name in model top_function partition_function status_eco_function partition_flow top_flow; do
  verdict "$name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" = 0 ]
