#!/bin/bash
# Hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "views: FAIL ($*)"
  exit 1
}

# Check the flow directory
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME does not name the flow directory"

# Read the options
bad=0
jobs=${VIEWS_JOBS:-2}
threads=${VIEWS_THREADS:-2}
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1; shift ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || fail "name the level: tile or engine"
case $1 in
  tile) design=slic_tile; pin_edge=south; power_layers=M6 ;;
  engine) design=slic_engine; pin_edge=""; power_layers=M8,M9 ;;
  *) fail "unknown level $1" ;;
esac
modes="func shift"
corners="slow fast typical"

# Pick the signed-off database
# Both levels are signed off from their ECO runs.
results=build/flow/results/asap7/$design
variant=eco
source_dir=$results/$variant
database=$source_dir/6_final.odb
spef=$source_dir/6_final.spef
netlist=$source_dir/6_final.v
for file in "$database" "$spef" "$netlist"; do
  [ -f "$file" ] || fail "missing $file; make views reads the routed databases and does not run the flow"
done
echo "views: $design from $source_dir"

# Take the libraries from the level's flow settings
config=$PWD/flow/$design/config.mk
settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TYPICAL_LIB_FILES print-TILE_VIEWS 2>&1) \
  || fail "flow settings unreadable: $settings"
setting() {
  sed -n "s/^$1: //p" <<< "$settings"
}

# Gather the libraries of each corner
declare -A libraries
libraries[slow]=$(setting SLOW_LIB_FILES)
libraries[fast]=$(setting FAST_LIB_FILES)
libraries[typical]=$(setting TYPICAL_LIB_FILES)
# The flow names no typical view of the tile, so the engine takes it from the tile's view folder.
tile_views=$(setting TILE_VIEWS)
if [ -n "$tile_views" ]; then
  libraries[typical]="${libraries[typical]} $tile_views/slic_tile_typical.lib"
fi
for corner in $corners; do
  [ -n "${libraries[$corner]// /}" ] || fail "no $corner libraries in the flow settings"
  for library in ${libraries[$corner]}; do
    [ -f "$library" ] || fail "missing library $library"
  done
done

out=build/views/$design

# Check one hand-off SDC in a fresh sta session
check() {
  local tag=$1 sdc=$2 original=$3 log=$4
  local corner=${tag##*.}
  VIEW_TAG=$tag VIEW_LIBS=${libraries[$corner]} VIEW_NETLIST=$out/$design.v VIEW_DESIGN=$design \
    VIEW_SDC=$sdc VIEW_SPEF=$out/$design.$corner.spef VIEW_ORIGINAL=$original \
    timeout 3600 sta -no_init -no_splash -exit -threads "$threads" scripts/views_check.tcl > "$log" 2>&1
}

# Check two bad hand-off SDCs: one port budget moved, and scan_en held at 1 on its port
# As for the project's other checks, a bad input must make the check fail: the script exits 1
# when the check finds both bad cases, and 0 when it passes either of them, so that a run that
# expects failure sees a check that has gone blind.
passed_bad() {
  echo "views: the check passed a bad input ($*)"
  exit 0
}
if [ "$bad" -eq 1 ]; then
  tag=$design.func.slow
  for file in "$out/$tag.sdc" "$out/check/$tag.original" "$out/$design.v" "$out/$design.slow.spef"; do
    [ -f "$file" ] || fail "missing $file; run make views-${design#slic_} first"
  done
  mkdir -p build/views/bad
  sdc=build/views/bad/$tag.sdc
  # Move the setup budget of the first input in the file by 20 ps. The worst slacks need not
  # change, so the per-port comparison is what must see it.
  port=$(sed -n 's/^set_input_delay .* -max .*\[get_ports {\([^ }]*\).*/\1/p' "$out/$tag.sdc" | head -1)
  delay=$(sed -n 's/^set_input_delay \([0-9.-]*\) .* -max .*/\1/p' "$out/$tag.sdc" | head -1)
  [ -n "$port" ] && [ -n "$delay" ] || fail "no input budget found in $out/$tag.sdc"
  clock=$(sed -n 's/^create_clock -name \(\S*\) .*/\1/p' "$out/$tag.sdc" | head -1)
  cp "$out/$tag.sdc" "$sdc"
  moved=$(awk -v delay="$delay" 'BEGIN { printf "%.4f", delay + 20 }')
  echo "set_input_delay $moved -clock [get_clocks {$clock}] -max [get_ports {$port}]" >> "$sdc"
  echo "views: bad case: $port setup budget moved from $delay to $moved ps in $sdc"
  check "$tag" "$sdc" "$out/check/$tag.original" build/views/bad/$tag.check.log
  status=$?
  grep "^views_check" build/views/bad/$tag.check.log | sed "s/^/views: /"
  [ "$status" -eq 0 ] && passed_bad "a hand-off SDC with a moved budget"

  # Hold scan_en at 1 on its port in the shift SDC, which stops the clock at the open gates
  tag=$design.shift.slow
  for file in "$out/$tag.sdc" "$out/check/$tag.original" "$out/$design.slow.spef"; do
    [ -f "$file" ] || fail "missing $file; run make views-${design#slic_} first"
  done
  sdc=build/views/bad/$tag.sdc
  cp "$out/$tag.sdc" "$sdc"
  echo "set_case_analysis 1 [get_ports {scan_en}]" >> "$sdc"
  echo "views: bad case: scan_en held at 1 on its port in $sdc"
  check "$tag" "$sdc" "$out/check/$tag.original" build/views/bad/$tag.check.log
  status=$?
  grep "^views_check" build/views/bad/$tag.check.log | sed "s/^/views: /"
  [ "$status" -eq 0 ] && passed_bad "a hand-off SDC that leaves registers unclocked"
  grep -q "registers that the original constraints clock have no clock" build/views/bad/$tag.check.log \
    || passed_bad "the unclocked registers were not counted"
  fail "the check found the moved budget and the unclocked registers (bad cases)"
fi

# Clear the output folder
rm -rf "$out"
mkdir -p "$out/reports" "$out/check" "$out/logs"
missing=()

# Copy the layout, the netlist and the parasitics
# ASAP7 has one extraction rule set, so the three corners share one extraction.
if [ -f "$source_dir/6_final.gds" ]; then
  cp "$source_dir/6_final.gds" "$out/$design.gds"
  echo "views: copied the layout"
else
  missing+=("$source_dir/6_final.gds: no GDS in the hand-off")
  echo "views: no GDS at $source_dir/6_final.gds"
fi
cp "$netlist" "$out/$design.v"
for corner in $corners; do
  cp "$spef" "$out/$design.$corner.spef"
done
echo "views: copied the netlist and the parasitics of $corners"

# Run one OpenROAD session through the flow's run target
session() {
  local stem=$1 script=$2
  shift 2
  echo "views: $stem started $(date +%H:%M:%S)"
  env "$@" VIEW_DIR="$PWD/$out" VIEW_DB="$PWD/$database" \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
    WORK_HOME="$PWD/build/flow" FLOW_VARIANT=$variant NUM_CORES="$threads" LOG_DIR="$PWD/$out/logs" \
    RUN_SCRIPT="$PWD/$script" RUN_LOG_NAME_STEM="$stem" run > /dev/null 2> "$out/logs/$stem.make.err"
  local status=$?
  echo "$status" > "$out/logs/$stem.status"
  echo "views: $stem finished $(date +%H:%M:%S) with status $status"
}

# List the sessions
# The abstract needs no timing libraries. Its entry names a corner only to fill the pattern.
sessions=("abstract slow flow/scripts/handoff_abstract.py VIEW_PIN_EDGE=$pin_edge VIEW_POWER_LAYERS=$power_layers")
for corner in $corners; do
  spef_setting=VIEW_SPEF=$PWD/$out/$design.$corner.spef
  sessions+=("liberty_$corner $corner flow/scripts/handoff_liberty.tcl VIEW_CORNER=$corner $spef_setting")
  for mode in $modes; do
    sessions+=("timing_${mode}_$corner $corner flow/scripts/handoff_timing.tcl VIEW_MODE=$mode VIEW_CORNER=$corner $spef_setting")
  done
done
for entry in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  read -r stem corner script assignments <<< "$entry"
  session "$stem" "$script" "VIEW_LIBS=${libraries[$corner]}" $assignments &
done
wait

# Judge the sessions
failures=()
for entry in "${sessions[@]}"; do
  stem=${entry%% *}
  if [ "$(cat "$out/logs/$stem.status" 2>/dev/null)" != 0 ]; then
    grep -h "^views:\|Error\|FAIL" "$out/logs/$stem.log" 2>/dev/null | tail -5
    failures+=("$stem failed, log $out/logs/$stem.log")
  fi
done
[ -f "$out/reports/$design.lef.rpt" ] && sed "s/^/views: /" "$out/reports/$design.lef.rpt"

# Check each hand-off SDC against the original constraints
for mode in $modes; do
  for corner in $corners; do
    tag=$design.$mode.$corner
    if [ ! -f "$out/$tag.sdc" ] || [ ! -f "$out/check/$tag.original" ]; then
      failures+=("$tag: no hand-off SDC or original figures to check")
      continue
    fi
    echo "views: check $tag started $(date +%H:%M:%S)"
    check "$tag" "$out/$tag.sdc" "$out/check/$tag.original" "$out/logs/check_$tag.log"
    status=$?
    grep "^views_check" "$out/logs/check_$tag.log" | sed "s/^/views: /"
    [ "$status" -eq 0 ] || failures+=("$tag: the hand-off SDC does not time as the original, log $out/logs/check_$tag.log")
  done
done

# Write the summary table
{
  echo "Hand-off SDC check of $design from $database, tolerance 1 ps, registers with a rising clock edge"
  format="%-8s %-8s %12s %12s %12s %12s %11s %11s %8s\n"
  printf "$format" mode corner "setup orig" "setup hand" "hold orig" "hold hand" "clock orig" "clock hand" "verdict"
  for mode in $modes; do
    for corner in $corners; do
      log=$out/logs/check_$design.$mode.$corner.log
      setup=$(sed -n 's/.*setup_wns *original *\(\S*\) ps, hand-off *\(\S*\) ps.*/\1 \2/p' "$log" 2>/dev/null)
      hold=$(sed -n 's/.*hold_wns *original *\(\S*\) ps, hand-off *\(\S*\) ps.*/\1 \2/p' "$log" 2>/dev/null)
      clocked=$(sed -n 's/.*registers clocked: original \([0-9]*\) of [0-9]*, hand-off \([0-9]*\) of .*/\1 \2/p' "$log" 2>/dev/null)
      verdict=$(grep -o "PASS$\|FAIL (.*" "$log" 2>/dev/null | tail -1)
      printf "$format" "$mode" "$corner" ${setup:-- -} ${hold:-- -} ${clocked:-- -} "${verdict:-none}"
    done
  done
} > "$out/reports/$design.check.rpt"
sed "s/^/views: /" "$out/reports/$design.check.rpt"
echo "views: files in $out:"
(cd "$out" && ls -l --block-size=K *.* | awk '{ printf "views:   %8s %s\n", $5, $9 }')

# Judge the hand-off
for item in "${missing[@]}"; do
  failures+=("$item")
done
if [ ${#failures[@]} -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "views: failed: $failure"
  done
  fail "$design: ${#failures[@]} failed"
fi
echo "views: PASS ($design)"
