#!/bin/bash
# Power ratios from the bench windows
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
Usage: scripts/power_ratios.sh [options]
  --engine FILE       engine netlist (default: final netlist if present, else synthesized)
  --tile FILE         tile netlist (default: as for the engine)
  --engine-spef FILE  engine parasitics (default: 6_final.spef beside a final engine netlist)
  --tile-spef FILE    tile parasitics, read onto every tile instance (alone: clocks ideal, an estimate)
  --no-spef           leave the parasitics out
  --reuse             take the activity of the last run when its inputs are unchanged
  --bad               swap the full-load and idle windows; the check must fail
  --jobs N            compile jobs, at most 4 (default 4)
EOF
}

# Print progress, and end with a verdict
say() { echo "power_ratios: $*"; }
verdict() {
  say "$1"
  echo "power_ratios: $2"
  [ "$2" = PASS ] && exit 0
  exit 1
}

# Parse the options
results=build/flow/results/asap7
engine=
tile=
engine_spef=
tile_spef=
use_spef=1
reuse=0
bad=0
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --engine) engine=$2; shift 2 ;;
    --tile) tile=$2; shift 2 ;;
    --engine-spef) engine_spef=$2; shift 2 ;;
    --tile-spef) tile_spef=$2; shift 2 ;;
    --no-spef) use_spef=0; shift ;;
    --reuse) reuse=1; shift ;;
    --bad) bad=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; verdict "unknown option $1" FAIL ;;
  esac
done
[[ $jobs =~ ^[1-4]$ ]] || verdict "--jobs takes 1 to 4" FAIL

# Pick the netlists
# The final netlists are taken when both exist, the synthesized ones otherwise.
if [ -z "$engine" ] && [ -z "$tile" ]; then
  if [ -f $results/slic_engine/eco/6_final.v ] && [ -f $results/slic_tile/eco/6_final.v ]; then
    engine=$results/slic_engine/eco/6_final.v
    tile=$results/slic_tile/eco/6_final.v
  else
    engine=$results/slic_engine/base/1_2_yosys.v
    tile=$results/slic_tile/base/1_2_yosys.v
  fi
fi
[ -n "$engine" ] && [ -n "$tile" ] || verdict "give both --engine and --tile" FAIL
if [ $use_spef = 1 ] && [ -z "$engine_spef$tile_spef" ] && [ "$(basename "$engine")" = 6_final.v ]; then
  engine_spef=$(dirname "$engine")/6_final.spef
  tile_spef=$(dirname "$tile")/6_final.spef
fi
[ $use_spef = 1 ] || { engine_spef=; tile_spef=; }
if [ -n "$engine_spef" ] && [ -z "$tile_spef" ]; then
  verdict "an engine SPEF needs the tile SPEF too" FAIL
fi

# Check the inputs and tools
bench=tb/slic_engine_tb.sv
sdc=flow/constraints/slic_engine.func.sdc
[ -n "${FLOW_HOME:-}" ] || verdict "FLOW_HOME is not set" FAIL
export FLOW_HOME
for file in "$engine" "$tile" $engine_spef $tile_spef $bench $sdc tests/cases/workload/commands.hex \
    tests/power/window_activity.cpp tests/power/gate_sim.vlt tests/power/sram_models.v tests/power/asap7_seq_cells.v; do
  [ -f "$file" ] || verdict "missing $file" FAIL
done
for tool in verilator sta md5sum; do
  command -v $tool > /dev/null || verdict "missing tool $tool" FAIL
done
say "engine $engine"
say "tile   $tile"
if [ -n "$engine_spef" ]; then
  say "parasitics $engine_spef, $tile_spef on u_tile_0..7"
  estimate=
elif [ -n "$tile_spef" ]; then
  say "parasitics $tile_spef on u_tile_0..7 only: the result is an estimate"
  estimate=" (estimate with tile parasitics only)"
else
  say "no parasitics: the result is an estimate"
  estimate=" (estimate without parasitics)"
fi

work=build/power
mkdir -p $work
start=$SECONDS

# Write the cell models
scripts/power_ratios_models.sh $work/models || verdict "cell models not written" FAIL

# Build the gate-level bench
# The build is kept while its sources are unchanged, because it takes minutes at this size.
sources=("$tile" "$engine" $work/models/asap7_cells_R.v $work/models/asap7_cells_L.v $work/models/asap7_cells_SL.v
         tests/power/sram_models.v $bench)
build_flags=(--cc --exe --build -j "$jobs" --timing --trace-vcd --trace-underscore --timescale 1ns/1ps
             -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN
             --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 2000
             --prefix Vbench --top-module slic_engine_tb -o sim -Itb
             -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")
stamp=$( { md5sum "${sources[@]}" tests/power/window_activity.cpp tests/power/gate_sim.vlt; echo "${build_flags[*]}"; verilator --version; } \
         | md5sum | cut -c1-32)
sim=$work/sim
if [ -x $sim/obj/sim ] && [ "$(cat $sim/stamp 2>/dev/null)" = "$stamp" ]; then
  say "gate-level bench unchanged, build kept"
else
  say "building the gate-level bench with Verilator ($jobs compile jobs)"
  rm -rf $sim
  mkdir -p $sim
  step=$SECONDS
  if ! verilator "${build_flags[@]}" --Mdir $sim/obj tests/power/gate_sim.vlt "${sources[@]}" \
       "$PWD/tests/power/window_activity.cpp" > $sim/build.log 2>&1; then
    tail -20 $sim/build.log
    verdict "the gate-level bench did not build, see $sim/build.log" FAIL
  fi
  echo "$stamp" > $sim/stamp
  say "built in $((SECONDS - step)) s"
fi

# Run the workload and dump each window
activity=$work/activity
run_stamp=$( { echo "$stamp"; md5sum tests/cases/workload/*; } | md5sum | cut -c1-32)
if [ $reuse = 1 ] && [ "$(cat $activity/stamp 2>/dev/null)" = "$run_stamp" ] && [ -f $activity/bench.log ]; then
  say "reusing the activity of the last run with these inputs ($activity)"
else
  rm -rf $activity
  mkdir -p $activity
  say "running +test=workload on the netlist"
  step=$SECONDS
  $sim/obj/sim +test=workload +power_out=$activity +power_log=$activity/bench.log 2>&1 | tee $activity/progress.log
  status=${PIPESTATUS[0]}
  say "simulated in $((SECONDS - step)) s, exit status $status"
  [ $status = 0 ] || verdict "the simulation reported errors" FAIL
  echo "$run_stamp" > $activity/stamp
fi

# Judge the bench
bench_result=$(grep -E "^BENCH (PASS|FAIL)" $activity/bench.log | tail -1)
say "bench verdict on the netlist: ${bench_result:-none}"
[ "$bench_result" = "BENCH PASS" ] || verdict "the bench does not pass on the netlist" FAIL

# Check the windows
for window in full idle half; do
  first=$(sed -n "s/^FIGURE ${window}_start_ns //p" $activity/bench.log)
  last=$(sed -n "s/^FIGURE ${window}_end_ns //p" $activity/bench.log)
  [ -n "$first" ] && [ -n "$last" ] || verdict "the bench printed no $window window" FAIL
  [ -s $activity/$window.saif ] || verdict "no activity for the $window window" FAIL
  cycles=$(awk -v a="$first" -v b="$last" 'BEGIN { printf "%.0f", (b - a) / 0.889 }')
  [ "$cycles" -gt 0 ] || verdict "the $window window is empty" FAIL
  say "$window window $first to $last ns, $cycles cycles"
done

# Assign the windows
full_saif=$activity/full.saif
idle_saif=$activity/idle.saif
if [ $bad = 1 ]; then
  say "bad input: the full-load and idle windows are swapped"
  full_saif=$activity/idle.saif
  idle_saif=$activity/full.saif
fi

# Report power at TT
say "reporting power in OpenSTA"
step=$SECONDS
groups=$work/power_groups.rpt
[ $bad = 1 ] && groups=$work/power_groups_bad.rpt
rm -f $groups
POWER_ENGINE=$engine POWER_TILE=$tile POWER_ENGINE_SPEF=$engine_spef POWER_TILE_SPEF=$tile_spef POWER_SDC=$sdc \
  POWER_SCOPE=bench/slic_engine_tb/dut POWER_SAIF_FULL=$full_saif POWER_SAIF_IDLE=$idle_saif \
  POWER_SAIF_HALF=$activity/half.saif POWER_SWAPPED=$bad POWER_GROUPS=$groups \
  sta -no_init -no_splash -exit scripts/power_ratios.tcl 2>&1 | tee $work/sta.log | grep --line-buffered -v "^Warning"
status=${PIPESTATUS[0]}
say "OpenSTA took $((SECONDS - step)) s, $((SECONDS - start)) s in all"
[ $status = 0 ] && grep -qx "ratios: PASS" $work/sta.log || verdict "ratios out of limits or not measured$estimate, see $work/sta.log" FAIL
[ -s $groups ] || verdict "no groups by level in $groups" FAIL
verdict "idle and half load within their limits$estimate, groups by level in $groups" PASS
