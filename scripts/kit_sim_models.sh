#!/bin/bash
# Kit simulation models
set -euo pipefail

# Write the models under build/ at run time, so that nothing from the kit enters the repository
out=${1:-build/sim_models}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$kit" || { echo "kit_sim_models: missing $kit"; exit 1; }
mkdir -p "$out"

# Copy the latch primitive that the clock gate model uses
sed -n '/^primitive altos_latch /,/^endprimitive/p' "$kit" > "$out/asap7_primitives.v"
grep -q "primitive altos_latch" "$out/asap7_primitives.v" || { echo "kit_sim_models: latch primitive not found"; exit 1; }

# Copy the SRAM models without their timing checks, which Icarus cannot read
# The kit's model ORs the new data into the old word, and a word that starts unknown then stays
# unknown when it is cleared. Each write replaces the word here.
ram=$FLOW_HOME/platforms/asap7/verilog
for macro in fakeram_256x128 fakeram_256x64; do
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$ram/$macro.v" > "$out/$macro.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$out/$macro.v" || { echo "kit_sim_models: SRAM write not found in $macro"; exit 1; }
done

# Write the clock gate under its RVT, LVT and SLVT names, without timing checks
# The platform ships Verilog for the RVT flavour only.
for flavour in R L SL; do
  sed -n '/^`celldefine/{N;/module ICGx1_ASAP7_75t_R/{:a;N;/endmodule/!ba;p}}' "$kit" \
    | sed -e "s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_$flavour/" -e '/^ *specify/,/^ *endspecify/d' > "$out/icg_$flavour.v"
  echo '`endcelldefine' >> "$out/icg_$flavour.v"
  grep -q "module ICGx1_ASAP7_75t_$flavour" "$out/icg_$flavour.v" || { echo "kit_sim_models: clock gate model not found"; exit 1; }
done
echo "kit_sim_models: models written to $out"
