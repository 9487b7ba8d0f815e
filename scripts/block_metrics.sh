#!/bin/bash
# Block metrics
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "block_metrics: FAIL ($*)"
  exit 1
}

# Check the flow directory
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME does not name the flow directory"

# Read the options (--bad, --sdc FILE, --spef FILE), then the level (tile or engine) and a database
bad=0
sdc=""
spef=""
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1; shift ;;
    --sdc) sdc=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || fail "name the level: tile or engine"
case $1 in
  tile|engine) design=slic_$1 ;;
  *) fail "unknown level $1" ;;
esac

# Pick the database
# Both levels are signed off from their ECO runs. The database is the run's 6_final.odb unless
# one is named, and a 6_final.odb is read with the run's 6_final.spef.
# --bad reads the placed database, which has no clock tree, and the check must fail on it.
variant=eco
results=build/flow/results/asap7/$design/$variant
database=${2:-$results/6_final.odb}
if [ "$bad" -eq 1 ]; then
  database=build/flow/results/asap7/$design/base/3_place.odb
fi
if [ -z "$spef" ] && [ "$(basename "$database")" = 6_final.odb ]; then
  spef=$results/6_final.spef
fi
sdc=${sdc:-flow/constraints/$design.func.sdc}
out=build/metrics/$design$([ "$bad" -eq 1 ] && echo _bad)
mkdir -p "$out"

# Check the inputs
for file in "$database" "$sdc" ${spef:+"$spef"}; do
  [ -f "$file" ] || fail "missing $file"
done

# Take the slow libraries from the level's flow settings
settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$design/config.mk" \
  print-SLOW_LIB_FILES print-PLATFORM_TCL print-SET_RC_TCL 2>&1) || fail "flow settings unreadable: $settings"
setting() {
  sed -n "s/^$1: //p" <<< "$settings"
}

# Check the slow libraries
libraries=$(setting SLOW_LIB_FILES)
[ -n "$libraries" ] || fail "no slow libraries in the flow settings"
for library in $libraries; do
  [ -f "$library" ] || fail "missing library $library"
done

# Run openroad
echo "block_metrics: $design, $database, $sdc, parasitics ${spef:-estimated}"
export METRICS_DB=$database METRICS_SDC=$sdc METRICS_SPEF=$spef METRICS_OUT=$out
export METRICS_LIBS=$libraries METRICS_PLATFORM_TCL=$(setting PLATFORM_TCL) METRICS_SET_RC_TCL=$(setting SET_RC_TCL)
timeout 3600 openroad -exit -no_init -threads 4 -no_splash scripts/block_metrics.tcl > "$out/block_metrics.log" 2>&1 &
runner=$!
tail -n +1 --pid=$runner -f "$out/block_metrics.log" | grep --line-buffered "^block_metrics:\|^\[ERROR\|^Error"
wait $runner
status=$?

# Judge the run
last=$(grep "^block_metrics: \(PASS\|FAIL\)" "$out/block_metrics.log" | tail -1)
case $status,$last in
  "0,block_metrics: PASS"*) exit 0 ;;
  *",block_metrics: FAIL"*) exit 1 ;;
esac
tail -5 "$out/block_metrics.log"
fail "openroad stopped with status $status and no verdict, log $out/block_metrics.log"
