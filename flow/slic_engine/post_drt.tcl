# Engine repair after detailed routing, in the detailed route's own session

# Why here
# The routed engine misses by a few picoseconds what its global-route estimate had closed (the
# probe of 20bc73c on the second release run's tree: setup -56.8 ps and hold -17.6 ps at the fast
# corner after routing against -43.6 and -27.8 ps on the global routes, and after threshold swaps
# alone setup -20.6 ps and hold -17.6 ps with 176 endpoints under 5 ps). Mending that needs cells and
# wires, but OpenROAD's detailed router does not take up the routed engine in a new session: it
# stopped with DRT-1231 on the unchanged database (run record "Engine route 4"). In this session its
# pin access and routes are still in memory, as for the flow's own antenna repair, which routes
# again here. The repair extracts the routes, mends slew, setup and hold with the edits of the
# global-route step, legalizes only the new and resized cells, and routes again. If any part of it
# fails, the first route is kept and the failure is logged, so that the flow goes on.

source $::env(REBALANCE_TCL)
source $::env(FLOW_SCRIPTS)/slvt_swap.tcl

proc post_drt_slack {} {
    return [format "setup %.1f ps, hold %.1f ps" \
                [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Extract the written database in a session of its own and read the parasitics for each corner
# Extraction in this session would drop the router's patch wires from the database that the flow
# writes after this hook (extract_spef.tcl).
proc post_drt_extract {name} {
    exec env EXTRACT_ODB=$::env(RESULTS_DIR)/$name.odb EXTRACT_SPEF=$::env(RESULTS_DIR)/$name.spef \
        $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/extract_spef.tcl \
        >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

# Each net's pins, so that a net whose pins the repairs change is routed again even where none of
# its cells moved
proc post_drt_net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [lsort $pins]
}

# Count the violations in a detailed route's report
proc post_drt_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set fh [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $fh]]
    close $fh
    return $count
}

proc post_drt_stem {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
    return $stem
}

proc post_drt_repair {} {
    set block [ord::get_db_block]
    post_drt_extract 5_2_route_first
    utl::info FLW 131 "Routed: [post_drt_slack]."

    # Record every cell and every net's pins before the edits
    global_route -start_incremental
    set before {}
    set masters {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [post_drt_net_pins $net]
        }
    }

    # Mend setup by threshold first, then slew and setup by cells, then hold by chains
    set_dont_use $::env(DONT_USE_CELLS)
    slvt_swap 5.0 3000 4
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -repair_tns 50 -max_passes 30 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal
    utl::info FLW 132 "After the SLVT swap, design and setup repair: [post_drt_slack]."
    # POST_DRT_HOLD_MARGIN (ps) is 5 unless the environment sets it
    set margin [expr {[info exists ::env(POST_DRT_HOLD_MARGIN)] ? $::env(POST_DRT_HOLD_MARGIN) : 5}]
    hold_chains $margin 10 18 BUFx2_ASAP7_75t_L
    hold_branches $margin 10 18 BUFx2_ASAP7_75t_L

    # Legalize only the new and resized cells, each with a free site on either side
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [post_drt_stem [dict get $masters $name]] eq [post_drt_stem [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            dpl::set_padding_inst $inst 1 1
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take out the wires of every net whose pins changed or whose cells moved or were resized
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]}]
        if {!$changed && [post_drt_stem [dict get $masters $name]] ne [post_drt_stem [[$inst getMaster] getName]]} {
            set changed 1
        }
        if {$changed} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
                                  || [dict get $pins_before [$net getName]] ne [post_drt_net_pins $net])} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 133 "[dict size $touched] nets changed; routing them again."
    global_route -end_incremental
    # Route again with the flow's settings, but into a report of its own and for at most 15
    # rounds, so that a route that does not converge ends in reasonable time
    set arguments [lreplace $::all_args 1 1 $::env(REPORTS_DIR)/5_route_drc_repair.rpt]
    set index [lsearch -exact $arguments -droute_end_iter]
    if {$index >= 0} {
        set arguments [lreplace $arguments $index [expr {$index + 1}]]
    }
    detailed_route {*}$arguments -droute_end_iter 15
    if {![design_is_routed]} {
        error "nets are left unrouted after the repair's route"
    }
    set first [post_drt_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
    set again [post_drt_markers $::env(REPORTS_DIR)/5_route_drc_repair.rpt]
    if {$again > $first} {
        error "the repair's route left $again violations, the first route $first"
    }
    utl::info FLW 134 "The repair's route left $again violations, the first route $first."
}

# Keep the first route, then repair
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb
if {[catch {post_drt_repair} message]} {
    utl::warn FLW 135 "The repair after routing failed ($message); the first route is kept."
    file copy -force $::env(RESULTS_DIR)/5_2_route_first.odb $::env(RESULTS_DIR)/5_2_route.odb
    exit 0
}
