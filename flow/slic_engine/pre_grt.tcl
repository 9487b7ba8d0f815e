# Engine global routing

# Derate the layers less, and close the tiles to global routing
# The floorplan's setting (fastroute.tcl, 25% on M2 and M3, 15% on M4 to M7) also guides the
# placer. The tiles' abstracts leave a strip of about 1 um free along their sides and their far
# edge on M2 to M6, and the router sent spine nets round the tiles through it while it removed
# overflow: on the release run a pixel net to tile 7 ran about 500 um round tile 6 for 152 um
# between its pins, 723.5 ps of wire. Each tile row is closed on M2 to M6 from 3 um beyond its
# outer tiles' sides to 5 um short of its spine edge, where the tiles' pins are reached, and
# global routing takes 15% of M2 and M3 and 5% of M4 to M7. From the release run's tree this
# routed with no overflow after 13 extra iterations in 9 minutes (28 in 29 minutes before), 4.4%
# less wire, no net into a tile more than 56 um over its half perimeter, and setup at -145.5 ps
# on the global routes before any repair (run record "Engine global-route probes").
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "slic_tile"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([ord::dbu_to_microns [$die xMin]], [ord::dbu_to_microns [$box xMin]] - 3.0)}]
    set x1 [expr {min([ord::dbu_to_microns [$die xMax]], [ord::dbu_to_microns [$box xMax]] + 3.0)}]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$box yMax] < $middle} {
        set y1 [expr {$y1 - 5.0}]
    } else {
        set y0 [expr {$y0 + 5.0}]
    }
    foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
    }
}

# Balance the clock on the global routes, then repair setup
# The tree step balances on placement estimates. On the global routes its ungated registers came
# about 150 ps before the gated branches and the east tile columns about 65 ps after the west ones,
# and 4,583 endpoints missed hold (run record "Engine clock balanced on its global routes
# (probe)"). Four rounds of rebalance_clock and one pass of hold chains took that probe to -1 ns of
# hold in all. The flow's setup repair follows. The resizer's own hold repair at global route fixed
# about three endpoints a minute (run record "Engine tree with hold margin, and global route
# without hold repair"), so hold is left to the chains, once before and once after setup repair.
source $::env(REBALANCE_TCL)

proc ::repair_timing_helper { args } {
  # Keep the routed and design-repaired database, so that the steps below can be tried again
  # without the 50 minutes of routing and repair ahead of them
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_design.odb

  # Take the tree builder's dummy loads off, center the split buffers on their sinks again, and
  # split the clock nets that end too wide
  # The split is made at 50 ps of slew at the slow corner on the global routes. At 55 ps, two
  # registers of the reader's run-gated branch came to 61.5 ps at the typical corner after routing
  # (limit 60 ps), on a BUFx24 net of 8 registers within 53 um (second release run).
  global_route -start_incremental
  remove_dummy_loads
  recenter_clock_groups 10
  split_clock_nets 50 8 BUFx12f_ASAP7_75t_L
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Balance in front of the gates first, then below them, as the tree step does
  # A gate whose branch takes delay below it is left early against the registers that launch its
  # enable. After run 7's rebalance below the gates, the sequencer's frame gates missed setup on
  # their enables by 172 ps. Hold chains wait for the second call.
  set tile [tile_insertion [lindex $::env(SLOW_BLOCK_LIBS) 0]]
  rename hold_chains hold_chains_later
  proc ::hold_chains {args} {
    return {0 0 0}
  }
  rebalance_clock 1 95 $tile 75 10 10 18 BUFx2_ASAP7_75t_L stop
  rename hold_chains {}
  rename hold_chains_later hold_chains

  # Hang the reset register ahead of the new target again
  # The balance leaves it where the tree step put it, while the rest of the tree moves later on
  # the global routes. In run 9 it ended 376 ps ahead of a register it resets at the fast corner
  # and missed hold by 132 ps after routing (run record "Engine run 9: an early clock for the
  # spine's reset register").
  global_route -start_incremental
  early_clock [[ord::get_db_block] findNet clk_trunk_4] [rebalance_target 95] 200.0 25.0
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Balance below the gates too, then chain hold
  rebalance_clock 3 95 $tile 75 10 10 18 BUFx2_ASAP7_75t_L through

  # Estimate from placement once first, because after the edits above repair_timing otherwise
  # stops with EST-0104 (inconsistent parasitics state).
  estimate_parasitics -placement
  estimate_parasitics -global_routing

  # Collect the flow's setup repair options
  set setup_args {}
  append_env_var setup_args SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var setup_args SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var setup_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var setup_args SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var setup_args SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var setup_args SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var setup_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  append_env_var setup_args SETUP_MOVE_SEQUENCE -sequence 1

  # Swap the failing setup paths to SLVT first
  # A threshold twin keeps its cell's outline and pins, so nothing moves. On the second release
  # run's routed database the swap took setup from -68.2 to -61.9 ps before the ECO's repair (run
  # record "Second release run").
  source $::env(FLOW_SCRIPTS)/slvt_swap.tcl
  slvt_swap 5.0 3000 2
  # The swaps leave the parasitics state inconsistent for the repair (EST-0104) until the nets are
  # estimated again.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  utl::info FLW 128 [format "After the SLVT swap: setup %.1f ps, hold %.1f ps." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Repair setup with margin, bounded to the worst half of the endpoints with 30 passes each
  # All buffering and sizing happens here, ahead of detailed routing, because the router does not
  # take up the routed engine again in another session (DRT-1231 on the unchanged database, and no
  # convergence from an ECO's 7,742 changed nets; run record "Engine run from the closed tile
  # rows"). The routed engine came out 21 ps under the global-route estimate on the second release
  # run (-47.1 against -68.2 ps), so the repair aims 25 ps over zero. In this OpenROAD the repair
  # takes the violating endpoints worst first, up to -repair_tns percent of them, and gives each at
  # most -max_passes passes; unbounded, the repair of run 6 printed nothing for over an hour. At 10%
  # the second release run's repair took 197 s for 55 endpoints.
  log_cmd repair_timing -setup {*}$setup_args {*}$args -setup_margin 25 -repair_tns 50 -max_passes 30 -verbose

  # Chain hold again on the repaired paths, with margin
  # Routing moves hold by up to about 18 ps at the fast corner, so the chains aim 15 ps over zero.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  hold_chains 15 10 18 BUFx2_ASAP7_75t_L
  hold_branches 15 10 18 BUFx2_ASAP7_75t_L
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing

  # Repair slew and capacitance on the chains' nets
  # The chains' buffers are legalized where the spine has room, and on the second release run the
  # worst of 152 pins over the slew limit after routing was a chain's input (575.5 ps at
  # hold_chain_269_0/A at the slow corner).
  global_route -start_incremental
  log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  utl::info FLW 99 [format "After setup repair, hold chains and design repair: setup %.1f ps, hold %.1f ps." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
