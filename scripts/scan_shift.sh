#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Check the tools first
for tool in python3 verilator iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_shift: FAIL, $tool not found"
    exit 1
  fi
done

# Trace and shift the chains (options in scripts/scan_shift.py --help)
python3 scripts/scan_shift.py "$@"
