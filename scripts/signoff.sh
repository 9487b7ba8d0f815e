#!/bin/bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_CORES:-8}
# Threads of the tile's sign-off while the engine's flow runs beside it (the engine takes
# ENGINE_CORES, 12 by default, of the machine's 15)
side_threads=${SIDE_CORES:-3}

# Each step writes its own log and its result
mkdir -p build/logs
rm -f build/logs/signoff_*.status

# Run one step into its own log, and go on with the next when it fails
step() {
  local name=$1
  shift
  echo "signoff.sh: $name started $(date +%H:%M:%S)"
  if "$@" > "build/logs/signoff_$name.log" 2>&1; then
    echo "signoff.sh: $name PASS $(date +%H:%M:%S)"
    echo PASS > "build/logs/signoff_$name.status"
  else
    echo "signoff.sh: $name FAIL $(date +%H:%M:%S) (build/logs/signoff_$name.log)"
    echo FAIL > "build/logs/signoff_$name.status"
  fi
  tail -3 "build/logs/signoff_$name.log" | sed 's/^/    /'
}

# Build the tile to GDS with its views
step tile_flow make route-tile NUM_CORES="$threads"
step tile_views make tile-views NUM_CORES="$threads"

# Sign off the tile and run its own scripts beside the engine's flow
# The engine's flow reads only the tile's views, and the tile's checks read only the tile, so the
# two run side by side at pinned thread counts.
(
  step signoff_tile signoff run signoff/slic_tile.toml -j "$side_threads"
  step block_metrics_tile scripts/block_metrics.sh tile
) &
side=$!
step engine_flow make route-engine NUM_CORES="$threads"
wait "$side"

# Sign off the engine, and run the script checks that read both levels beside it
# The sign-off takes 11 of the machine's 15 cores: its drc runs the deck on 292 windows of the die,
# about a minute each, one window a thread. The scripts run one after another on the rest.
(
  step reset_xcheck scripts/reset_xcheck.sh 8
  step scan_shift scripts/scan_shift.sh
  step block_metrics_engine scripts/block_metrics.sh engine
  step flat_timing scripts/flat_timing.sh
  step power_ratios scripts/power_ratios.sh
) &
scripts=$!
step signoff_engine signoff run signoff/slic_engine.toml -j "${SIGNOFF_CORES:-11}"
wait "$scripts"

# Write the hand-off views
step views make views NUM_CORES="$threads"

# Judge the run
# Every step above must have written its result; a missing one counts as failed.
passed=0
failed=0
failures=()
for name in tile_flow tile_views signoff_tile block_metrics_tile engine_flow signoff_engine \
            reset_xcheck scan_shift block_metrics_engine flat_timing power_ratios views; do
  if [ "$(cat "build/logs/signoff_$name.status" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "signoff.sh: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
