#!/bin/bash
# Cell models for the power simulation
set -euo pipefail

# Check the sources
out=${1:?usage: power_ratios_models.sh OUTDIR}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential=tests/power/asap7_seq_cells.v
mkdir -p "$out"
for group in AO OA SIMPLE INVBUF; do
  test -f "$kit/asap7sc7p5t_${group}_RVT_TT_201020.v" || { echo "power_ratios_models: missing $kit/asap7sc7p5t_${group}_RVT_TT_201020.v"; exit 1; }
done
test -f "$sequential" || { echo "power_ratios_models: missing $sequential"; exit 1; }

# Write one file per threshold flavour
# The kit ships Verilog for RVT only, and the LVT and SLVT cells are the same models renamed.
# The trailing UDP tables are cut because no combinational cell uses them. Verilator rejects
# sequential UDPs, which is why the flops, latches and clock gates come from asap7_seq_cells.v.
# Only the cell pins are traced, because the kit models' internal nets would double the dump's cost.
for flavour in R L SL; do
  file=$out/asap7_cells_$flavour.v
  : > "$file"
  for group in AO OA SIMPLE INVBUF; do
    sed -e '/^`ifdef _udp_def_/,$d' -e 's|^\t// Function$|\t// verilator tracing_off|' \
      -e 's|^endmodule$|endmodule\n// verilator tracing_on|' "$kit/asap7sc7p5t_${group}_RVT_TT_201020.v" >> "$file"
  done
  if [ "$(grep -c 'tracing_off' "$file")" != "$(grep -c '^module' "$file")" ]; then
    echo "power_ratios_models: not every cell in $file keeps its internal nets out of the trace"
    exit 1
  fi
  cat "$sequential" >> "$file"
  sed -i "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
  if grep -q "^primitive" "$file"; then
    echo "power_ratios_models: UDP left in $file"
    exit 1
  fi
  echo "power_ratios_models: $(grep -c '^module' "$file") cells in $file"
done
