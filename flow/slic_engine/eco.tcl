# Engine timing ECO by threshold swaps

# Start from the routed and filled engine, and extract its parasitics
# The routed base run's own final report and GDS are not needed: the ECO extracts as that report
# does, in a session of its own (extract_spef.tcl), because extraction drops the router's patch
# wires from the database in memory. The parasitics are read for each corner: read once, as the
# stock final report does, the fast corner's hold came out 6 ps off sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(ECO_SOURCE)/6_1_fill.odb $::env(RESULTS_DIR)/6_eco_start.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_eco_start.sdc
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/6_eco_start.odb EXTRACT_SPEF=$::env(RESULTS_DIR)/6_eco_start.spef \
    $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/extract_spef.tcl \
    >@ stdout 2>@ stderr
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(REBALANCE_TCL)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
utl::info FLW 80 [format "Routed: setup %.1f ps, hold %.1f ps." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Mend setup and hold by threshold swaps alone
# A swap between threshold twins changes no outline or pin, so no wire moves and nothing is routed
# again. Every edit that adds or moves a cell (setup repair, hold chains, design repair) is made at
# global route, ahead of the flow's one detailed route (pre_grt.tcl): OpenROAD's detailed router did
# not take up the routed engine in a new session (DRT-1231 on the unchanged routed database of the
# run from 923c467, with or without its own pin access), and with the 7,742 nets that such an ECO
# changed it stalled at 9,729 violations, while routing every net again costs another detailed route
# of about 110 minutes (run record "Second release run"). The fill stays as it is.
source $::env(FLOW_SCRIPTS)/slvt_swap.tcl
slvt_swap 5.0 3000 4
utl::info FLW 83 [format "After the SLVT swap: setup %.1f ps, hold %.1f ps." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Slow the short paths of the endpoints that still miss hold, by threshold swaps alone
# Each logic cell on the worst hold path of an endpoint under the margin goes one threshold up
# (SLVT to LVT, LVT to RVT) where its output keeps at least $room ps of setup slack at the slow
# corner. The twins share each cell's outline and pins, so no wire moves. Flops, clock gates,
# macros and the clock network are left alone. The proc returns the number of cells swapped.
proc hold_vt_swap {margin room rounds} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin]
        if {![llength $ends]} {
            break
        }
        # Gather the cells first: a path end does not outlive an edit, and a timing query after an
        # edit would update the timing under the remaining ones.
        set candidates {}
        foreach path_end $ends {
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                if {[string match */CLK $name]} {
                    break
                }
                set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
                if {![dict exists $candidates $inst_name]} {
                    dict set candidates $inst_name $pin
                }
            }
        }
        # Choose by the output pin's setup slack, before any swap of this round
        set chosen {}
        dict for {inst_name pin} $candidates {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            if {$inst eq "NULL" || [$inst isFixed]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]
                || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
                continue
            }
            set setup ""
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set setup [get_property $output slack_max]
            }
            if {$setup eq "" || $setup < $room} {
                continue
            }
            set twin [$db findMaster $stem[expr {$flavour eq "SL" ? "L" : "R"}]]
            if {$twin ne "NULL"} {
                lappend chosen [list $inst $twin]
            }
        }
        set swapped 0
        foreach pair $chosen {
            lassign $pair inst twin
            $inst swapMaster $twin
            incr swapped
        }
        incr total $swapped
        utl::info FLW 126 [format "Hold threshold round %d: %d endpoints under %.1f ps, %d cells swapped up; setup %.1f ps, hold %.1f ps." \
            $round [llength $ends] $margin $swapped \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        if {!$swapped} {
            break
        }
    }
    return $total
}
hold_vt_swap 5.0 30.0 4
utl::info FLW 127 [format "After the threshold swaps: setup %.1f ps, hold %.1f ps." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Give every net that shares a cell's name a name of its own
# Earlier steps named each hold chain's nets after its buffers. In Verilog a net and a cell of one
# module share one name space, so the final netlist did not read back and the SPEF left those
# 4,894 nets without parasitics (run 9).
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 84 "Renamed $renamed nets that shared a cell's name."

# Write the database for the final report
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
