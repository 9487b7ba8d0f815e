# Tile, scan shift mode

# Clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan enable
# Leave scan_en free, so that its paths to every scan flop's SE and every clock gate's test enable
# are timed against the 3 ns budget below. A case value on the port, or on those pins, would drop
# these checks. The functional paths are then timed at the shift period too.

# Port loads and drivers
set_load 5 [all_outputs]
set_load 5 [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Interface budgets
# Ports are timed from the mean clock arrival at the registers, so the budgets hold after the tree
# is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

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

# Reset and pass parameters
budget $outside {rst_n ctl_*} 3000

# Pixel words
budget $outside pix_* 3000

# Center requests and lanes
budget $outside ctr_* 3000

# Flushes
budget $outside flush_* 3000

# Results
budget $outside res_* 3000

# Scan
budget $outside scan_* 3000
