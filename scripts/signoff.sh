#!/bin/bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_CORES:-8}

# Count the steps, each with its own log
passed=0
failed=0
failures=()
mkdir -p build/logs

# Run one step into its own log, and go on with the next when it fails
step() {
  local name=$1
  shift
  echo "signoff.sh: $name started $(date +%H:%M:%S)"
  if "$@" > "build/logs/signoff_$name.log" 2>&1; then
    echo "signoff.sh: $name PASS"
    passed=$((passed + 1))
  else
    echo "signoff.sh: $name FAIL (build/logs/signoff_$name.log)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
  tail -3 "build/logs/signoff_$name.log" | sed 's/^/    /'
}

# Build every level to GDS from this checkout
step tile_flow make route-tile NUM_CORES="$threads"
step tile_views make tile-views NUM_CORES="$threads"
step engine_flow make route-engine NUM_CORES="$threads"

# Sign off the tile, then the engine
step signoff_tile signoff run signoff/slic_tile.toml -j "$threads"
step signoff_engine signoff run signoff/slic_engine.toml -j "$threads"

# Run the script checks
step reset_xcheck scripts/reset_xcheck.sh 8
step scan_shift scripts/scan_shift.sh
step block_metrics_tile scripts/block_metrics.sh tile
step block_metrics_engine scripts/block_metrics.sh engine
step flat_timing scripts/flat_timing.sh
step power_ratios scripts/power_ratios.sh

# Write the hand-off views
step views make views NUM_CORES="$threads"

# Judge the run
echo "signoff.sh: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
