# Engine, functional mode

# Clock
create_clock -name core_clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan off
# Hold scan_en low, because functional operation never shifts and every clock gate's test enable
# is scan_en.
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
set_load 5 [all_outputs]
set_load 5 [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derates
# Widen the SRAMs' derate to 10%, because the fakeram macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Interface budgets
# Ports are timed from the mean clock arrival at the registers, so the budgets hold after the tree
# is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Set one interface's budget on its inputs and outputs
proc budget {outside ports max} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $max $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $max $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# AXI master
budget $outside m_axi_* 355

# Command and status streams
budget $outside {s_cmd_* m_sts_*} 445

# Reset and scan
budget $outside {rst_n scan_*} 445

# Scan input setup
# Every scan flop's SE is scan_en, which this mode holds at 0, so a value at a scan_in port never
# reaches a register here. The shift mode times these paths. At the functional period the wire from
# the east scan ports to a west tile's first scan flop missed setup by 126 ps after placement (run
# record "Engine run 4: new chain order, slew margin and grid, rebalance at global route"). Hold
# stays timed. The scan shift simulation (make scan-check) shifts every chain with scan_en as the
# only enable.
set_false_path -setup -from [get_ports scan_in*]

# Scan output setup
# scan_out carries chain data only in shift mode, which the shift mode times at its own period. The
# integration notes give it as valid only in shift, so the SoC never samples it in functional mode.
# Each chain ends with the spine segment of its tile, so the last flop of a west segment drives the
# east edge across about 450 um, which missed the functional budget by 704 ps after the tree (run
# record "Engine run 6: one gate level"). Hold stays timed.
set_false_path -setup -to [get_ports scan_out*]
