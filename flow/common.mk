# Flow settings shared by both levels

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Libraries and corners
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_BLOCK_LIBS)
# The typical view of the tile is for power at the engine
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
# Map adders and logic by ABC alone, because the stock adder map and Yosys's own ABC pass gave slow
# arithmetic at this size.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# Scan flops replace plain flops before placement, and the chains are stitched by location once the
# cells have their global positions.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# Clock tree
# Keep clock wires at the default width. The router otherwise drops wide ones net by net, 30
# iterations each, once the tile's pin edge overflows.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Re-read the SDC after the tree so that the port budgets follow the mean clock arrival, then
# repair.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Flat timing reads hold inside a block a few picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 8
