#!/bin/bash
# Flat timing
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "flat_timing: FAIL ($*)"
  exit 1
}

# Check the flow directory
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME does not name the flow directory"

# Read the options (--bad, --estimate, --jobs N)
# The files that follow are the engine's netlist and SPEF, then the tile's, both levels' 6_final.v
# and 6_final.spef by default. With --estimate they are the engine's and the tile's database.
# --bad widens the clock uncertainty past what the design can meet, and the check must fail.
bad=0
estimate=0
jobs=2
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1; shift ;;
    --estimate) estimate=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done

# Clear the output folder
out=build/metrics/flat_timing$([ "$estimate" -eq 1 ] && echo _estimate)$([ "$bad" -eq 1 ] && echo _bad)
rm -rf "$out"
mkdir -p "$out"
results=build/flow/results/asap7

# Take the libraries from the flow settings
# The tile's settings give every threshold flavour, and the engine's give the SRAMs' typical view.
tile_settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/slic_tile/config.mk" \
  print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-PLATFORM_TCL print-SET_RC_TCL 2>&1) \
  || fail "tile flow settings unreadable: $tile_settings"
engine_settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/slic_engine/config.mk" \
  print-MACRO_LIBS 2>&1) || fail "engine flow settings unreadable: $engine_settings"
setting() {
  sed -n "s/^$1: //p" <<< "$2"
}

# Check the libraries of both corners
macros=$(setting MACRO_LIBS "$engine_settings")
slow_libraries="$(setting WC_NLDM_LIB_FILES "$tile_settings") $macros"
fast_libraries="$(setting BC_NLDM_LIB_FILES "$tile_settings") $macros"
[ -n "$macros" ] || fail "no SRAM libraries in the engine's flow settings"
for library in $slow_libraries $fast_libraries; do
  [ -f "$library" ] || fail "missing library $library"
done

# Write netlists and placement parasitics from the databases for --estimate
if [ "$estimate" -eq 1 ]; then
  [ $# -eq 2 ] || fail "--estimate takes the engine's and the tile's database"
  export TIMING_STEP=estimate TIMING_LIBS=$slow_libraries
  export TIMING_PLATFORM_TCL=$(setting PLATFORM_TCL "$tile_settings") TIMING_SET_RC_TCL=$(setting SET_RC_TCL "$tile_settings")
  for pair in "slic_engine $1" "slic_tile $2"; do
    set -- $pair
    [ -f "$2" ] || fail "missing $2"
    echo "flat_timing: estimating $1 from $2"
    TIMING_TAG=$1 TIMING_DB=$2 TIMING_VERILOG=$out/$1.v TIMING_SPEF=$out/$1.spef \
      openroad -exit -no_init -threads 4 -no_splash scripts/flat_timing.tcl > "$out/estimate_$1.log" 2>&1 \
      || { tail -5 "$out/estimate_$1.log"; fail "estimate of $1 failed, log $out/estimate_$1.log"; }
  done
  set -- "$out/slic_engine.v" "$out/slic_engine.spef" "$out/slic_tile.v" "$out/slic_tile.spef"
  parasitics="estimated from placement"
else
  if [ $# -eq 0 ]; then
    set -- $results/slic_engine/eco/6_final.v $results/slic_engine/eco/6_final.spef \
      $results/slic_tile/eco/6_final.v $results/slic_tile/eco/6_final.spef
  fi
  [ $# -eq 4 ] || fail "give the engine's netlist and SPEF, then the tile's"
  parasitics="extracted"
fi

# Check the netlists and parasitics
for file in "$@"; do
  [ -f "$file" ] || fail "missing $file"
done
export TIMING_STEP=time TIMING_BAD=$bad
export TIMING_ENGINE_VERILOG=$1 TIMING_ENGINE_SPEF=$2 TIMING_TILE_VERILOG=$3 TIMING_TILE_SPEF=$4
echo "flat_timing: engine $1 with $2"
echo "flat_timing: tile $3 with $4, parasitics $parasitics"

# Run one sta session for each view, mode and corner
session() {
  local view=$1 mode=$2 corner=$3
  local tag=${view}_${mode}_$corner
  local design=slic_engine libraries=$slow_libraries
  [ "$view" = tile ] && design=slic_tile
  [ "$corner" = fast ] && libraries=$fast_libraries
  echo "flat_timing: $tag started $(date +%H:%M:%S)"
  TIMING_TAG=$tag TIMING_VIEW=$view TIMING_LIBS=$libraries TIMING_SDC=flow/constraints/$design.$mode.sdc \
    TIMING_RESULT=$out/$tag.txt TIMING_REPORTS=$out/$tag \
    timeout 3600 sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl > "$out/$tag.log" 2>&1
  local status=$?
  echo "flat_timing: $tag finished $(date +%H:%M:%S) with status $status"
}

# Run the sessions, a few at a time
sessions=()
for view in flat tile; do
  for mode in func shift; do
    for corner in slow fast; do
      sessions+=("$view $mode $corner")
    done
  done
done
for entry in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  session $entry &
done
wait

# Read the results
value() {
  sed -n "s/^$2 //p" "$out/$1.txt" 2>/dev/null | tail -1
}
failures=()
for entry in "${sessions[@]}"; do
  set -- $entry
  tag=$1_$2_$3
  if [ "$(value "$tag" status)" != done ]; then
    grep -h "^flat_timing\|Error" "$out/$tag.log" | tail -3
    failures+=("$tag did not finish, log $out/$tag.log")
    continue
  fi
  for key in setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations tile_setup tile_hold \
             unannotated partially_unannotated; do
    [ -n "$(value "$tag" $key)" ] || failures+=("$tag has no $key")
  done
  if [ "$(value "$tag" unannotated)" != 0 ] || [ "$(value "$tag" partially_unannotated)" != 0 ]; then
    failures+=("$tag has unannotated nets")
  fi
  if [ "$1" = flat ]; then
    for key in edge_setup edge_hold; do
      [ -n "$(value "$tag" $key)" ] || failures+=("$tag has no $key")
    done
    [ "$(value "$tag" tiles)" = 8 ] || failures+=("$tag has $(value "$tag" tiles) tile instances, not 8")
    [ "$(value "$tag" setup_violations)" = 0 ] || failures+=("$tag setup")
    [ "$(value "$tag" hold_violations)" = 0 ] || failures+=("$tag hold")
  fi
done

# Print the table
{
  echo "Flat timing, parasitics $parasitics$([ "$bad" -eq 1 ] && echo ", bad case")"
  format="%-11s %9s %12s %6s %9s %12s %6s | %21s %21s %9s | %9s %9s\n"
  printf "$format" "" "setup" "setup" "setup" "hold" "hold" "hold" "tile setup ps" "tile hold ps" "tile hold" \
    "crossing" "crossing"
  printf "$format" "" "WNS ps" "TNS ps" "ends" "WNS ps" "THS ps" "ends" "flat / alone" "flat / alone" "diff ps" \
    "setup ps" "hold ps"
  for mode in func shift; do
    for corner in slow fast; do
      flat=flat_${mode}_$corner
      tile=tile_${mode}_$corner
      difference=$(awk -v flat="$(value $flat tile_hold)" -v alone="$(value $tile tile_hold)" \
        'BEGIN { if (flat == "" || alone == "") print "-"; else printf "%+.1f", flat - alone }')
      printf "$format" "$mode $corner" \
        "$(value $flat setup_wns)" "$(value $flat setup_tns)" "$(value $flat setup_violations)" \
        "$(value $flat hold_wns)" "$(value $flat hold_tns)" "$(value $flat hold_violations)" \
        "$(value $flat tile_setup) / $(value $tile tile_setup)" "$(value $flat tile_hold) / $(value $tile tile_hold)" \
        "$difference" "$(value $flat edge_setup)" "$(value $flat edge_hold)"
    done
  done
} | tee "$out/flat_timing.txt" | sed "s/^/flat_timing: /"

# Judge the results
if [ ${#failures[@]} -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "flat_timing: failed: $failure"
  done
  fail "${#failures[@]} failures$([ "$estimate" -eq 1 ] && echo ", estimated parasitics")"
fi
echo "flat_timing: PASS$([ "$estimate" -eq 1 ] && echo " (estimated parasitics, not a sign-off result)")"
