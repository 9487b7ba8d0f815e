# Tile timing ECO

# Start from the routed tile
# The ECO only swaps threshold flavours, which share every cell's outline and pins, so the routing
# stays as it is and only the final report and the GDS are made again.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(ECO_SOURCE)/6_final.odb $::env(RESULTS_DIR)/6_eco_start.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_eco_start.sdc
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SOURCE)/6_final.spef

# Swap the cells of the failing paths to SLVT
# Setup paths with less than 5 ps of slack get every logic cell between the launching flop and the
# endpoint swapped to its SLVT twin. The clock network and the flops are left alone.
set block [ord::get_db_block]
set db [ord::get_db]
set margin 5.0
for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin]
    if {![llength $ends]} {
        break
    }
    set swapped {}
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            # The path is listed from its endpoint back, and it leaves the data path at the
            # launching flop's clock pin.
            set name [get_full_name $pin]
            if {[string match */CLK $name]} {
                break
            }
            set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match ICG* $master]} {
                continue
            }
            if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
                set twin [$db findMaster ${stem}SL]
                if {$twin ne "NULL" && ![dict exists $swapped $inst_name]} {
                    $inst swapMaster $twin
                    dict set swapped $inst_name "$master -> ${stem}SL"
                }
            }
        }
    }
    utl::info FLW 122 "Round $round: [llength $ends] endpoints under $margin ps, [dict size $swapped] cells swapped to SLVT."
    dict for {name change} $swapped {
        utl::info FLW 71 "  $name $change"
    }
}

# Report the slack after the swap
report_worst_slack -max
report_worst_slack -min

# Write the database for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
