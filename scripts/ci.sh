#!/bin/bash
# Landing checks
# Each step prints its own progress; the last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: step $name started $(date +%H:%M:%S)"
  if "$@"; then
    echo "ci: step $name PASS"
    passed=$((passed + 1))
  else
    echo "ci: step $name FAIL"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

expect_fail() {
  if "$@"; then
    echo "ci: the check passed on a bad input"
    return 1
  fi
  echo "ci: the check failed on the bad input, as it must"
  return 0
}

signoff_only() {
  local config=$1 only=$2 out=$3
  signoff run "$config" --only "$only" --out "$out" -j "$threads" | tee "$out.log"
  tail -1 "$out.log" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

signoff_early() {
  local config=$1 database=$2 out=$3
  shift 3
  signoff run "$config" --early "$database" --out "$out" -j "$threads" "$@" | tee "$out.log"
  tail -1 "$out.log" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

mkdir -p build/ci

# Model and own scripts
step model python3 -m pytest -q tests/test_model.py
step reset_xcheck scripts/reset_xcheck.sh 8
step reset_xcheck_bad_input expect_fail scripts/reset_xcheck.sh 1

# Bench, design and lock at both levels
step signoff_tile_function signoff_only signoff/slic_tile.toml lock,design,bench,coverage,mutants build/ci/signoff_tile
step signoff_engine_function signoff_only signoff/slic_engine.toml lock,design,bench,coverage,mutants build/ci/signoff_engine

# Tile flow through global placement, its floorplan check and early sign-off
step tile_flow make ci-flow NUM_CORES="$threads"
step tile_floorplan make check-floorplan-tile
step floorplan_bad_input expect_fail make check-floorplan-bad
step block_metrics_bad_input expect_fail scripts/block_metrics.sh --bad tile
step tile_early signoff_early signoff/slic_tile.toml "$(make -s print-tile-placed)" build/ci/early_tile

# Engine synthesis and early sign-off on its netlist, with the placed tile's views
step tile_views make tile-placed-views NUM_CORES="$threads"
step engine_synth make synth-engine NUM_CORES="$threads"
step engine_early signoff_early signoff/slic_engine.toml "$(make -s print-engine-synth)" build/ci/early_engine \
  -D tile_views=base/views_3_place

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
