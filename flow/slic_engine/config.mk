# Engine flow settings

export DESIGN_NAME = slic_engine
export DESIGN_NICKNAME = slic_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Macros and tile views
# The tile is hardened once. The engine is built against the views of the routed tile after its
# ECO stage, which are the ones that sign-off reads. Views taken after the tile's tree gave a top
# clock latency about 40 ps over the routed tile's, and a top balanced to them misses hold on the
# final views.
# Placed views serve for floorplan trials (TILE_VIEW_DIR=base/views_3_place).
export TILE_VIEW_DIR ?= eco/views_6_final
export TILE_VIEWS = $(PROJECT_DIR)/build/flow/results/asap7/slic_tile/$(TILE_VIEW_DIR)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(TILE_VIEWS)/slic_tile.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
# The platform ships no layout for the fakeram macros, so the GDS keeps them as empty cells.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/results/asap7/slic_tile/eco/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
export SLOW_BLOCK_LIBS = $(TILE_VIEWS)/slic_tile_slow.lib
export FAST_BLOCK_LIBS = $(TILE_VIEWS)/slic_tile_fast.lib

# Synthesis
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.v)
export SYNTH_BLACKBOXES = slic_tile
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/tile_instances.tcl
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/slic_engine.func.sdc
# The flow re-reads its constraints after the clock tree with scan_en free.
export FUNC_SDC = $(PROJECT_DIR)/flow/constraints/slic_engine.flow.sdc

# Floorplan
# Four tiles (128.52 x 62.64 um) and three 6 um channels set the width, 9,860 sites.
# Two tile rows and a spine of 140.94 um set the height, 986 rows. The spine's horizontal layers
# need about 140 um for the buses between the west port, the SRAMs and the tiles.
export DIE_AREA = 0 0 532.44 266.22
export CORE_AREA = 0 0 532.44 266.22
export TILE_CHANNEL = 6
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/slic_engine/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/slic_engine/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/slic_engine/pdn.tcl
# Block the reserved M7 tracks once the grid is in, because pdngen drops every M7 strap near a
# blockage.
export POST_PDN_TCL = $(PROJECT_DIR)/flow/slic_engine/reserved_tracks.tcl
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/slic_engine/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/slic_engine/pre_grt.tcl

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/slic_engine/scan_swap.tcl

# Reserved M7 tracks
export M7_RESERVED_EVERY = 3
export M7_RESERVED_FIRST = 0

# Placement
export PLACE_DENSITY = 0.60

# Repair slew and capacitance with margin
# Without margin, 429 pins were over the 320 ps slew limit at the slow corner and one over its
# capacitance limit after routing (run record "Engine rebuilt from an empty build folder, and its
# whole sign-off run"). Routed wires are longer than the estimates that repair works on.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/slic_engine/pre_cts.tcl
export REBALANCE_TCL = $(PROJECT_DIR)/flow/slic_engine/rebalance.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/slic_engine/post_cts.tcl

# Detailed routing
# The repair after routing runs in the detailed route's own session (post_drt.tcl).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/slic_engine/post_drt.tcl
# Stop after 25 rounds
# The stock 64 rounds can take hours at the engine's size when a few violations stay. Whatever is
# left shows in the sign-off's DRC count.
export DETAILED_ROUTE_END_ITERATION = 25

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/slic_engine/pre_final_report.tcl
