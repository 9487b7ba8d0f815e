#!/bin/bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${CI_THREADS:-4}

# Clear the step verdicts
results=build/ci/steps
rm -rf "$results"
mkdir -p "$results"

# Run one step and record its verdict
step() {
  local name=$1
  shift
  echo "ci: step $name started $(date +%H:%M:%S)"
  if "$@"; then
    echo "ci: step $name PASS"
    echo PASS > "$results/$name"
  else
    echo "ci: step $name FAIL"
    echo FAIL > "$results/$name"
  fi
}

# Pass when the check fails on a bad input
expect_fail() {
  if "$@"; then
    echo "ci: the check passed on a bad input"
    return 1
  fi
  echo "ci: the check failed on the bad input, as it must"
  return 0
}

# Run some of the sign-off's checks
signoff_only() {
  local config=$1 only=$2 out=$3
  signoff run "$config" --only "$only" --out "$out" -j "$threads" | tee "$out.log"
  tail -1 "$out.log" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

# Run the early sign-off on a database from the flow
signoff_early() {
  local config=$1 database=$2 out=$3
  shift 3
  signoff run "$config" --early "$database" --out "$out" -j "$threads" "$@" | tee "$out.log"
  tail -1 "$out.log" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

# Define the lanes, one for the function checks of each level and one for the flow
tile_function() {
  step model python3 -m pytest -q tests/test_model.py
  step reset_xcheck scripts/reset_xcheck.sh 8
  step reset_xcheck_bad_input expect_fail scripts/reset_xcheck.sh 1
  step signoff_tile_function signoff_only signoff/slic_tile.toml lock,design,bench,coverage,mutants build/ci/signoff_tile
}

engine_function() {
  step signoff_engine_function signoff_only signoff/slic_engine.toml lock,design,bench,coverage,mutants build/ci/signoff_engine
}

# Run the tile flow through global placement with its checks and early sign-off, then the
# engine's synthesis and early sign-off on the placed tile's views
flow() {
  step tile_flow make ci-flow NUM_CORES="$threads"
  step tile_floorplan make check-floorplan-tile
  step floorplan_bad_input expect_fail make check-floorplan-bad
  step block_metrics_bad_input expect_fail scripts/block_metrics.sh --bad tile
  step tile_early signoff_early signoff/slic_tile.toml "$(make -s print-tile-placed)" build/ci/early_tile
  step tile_views make tile-placed-views NUM_CORES="$threads"
  step engine_synth make synth-engine NUM_CORES="$threads"
  step engine_early signoff_early signoff/slic_engine.toml "$(make -s print-engine-synth)" build/ci/early_engine \
    -D tile_views=base/views_3_place
}

# Run the lanes side by side and print each lane's log once all have ended
lanes=(tile_function engine_function flow)
pids=()
for lane in "${lanes[@]}"; do
  echo "ci: lane $lane started $(date +%H:%M:%S), $threads threads"
  $lane > "build/ci/$lane.log" 2>&1 &
  pids+=($!)
done
for index in "${!lanes[@]}"; do
  wait "${pids[$index]}"
  echo "ci: lane ${lanes[$index]} ended $(date +%H:%M:%S)"
done
for lane in "${lanes[@]}"; do
  echo "===== $lane"
  cat "build/ci/$lane.log"
done

# Count the steps
expected=(model reset_xcheck reset_xcheck_bad_input signoff_tile_function signoff_engine_function tile_flow
  tile_floorplan floorplan_bad_input block_metrics_bad_input tile_early tile_views engine_synth engine_early)
passed=0
failures=()
for name in "${expected[@]}"; do
  if [ "$(cat "$results/$name" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
