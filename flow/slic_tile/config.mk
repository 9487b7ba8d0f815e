# Tile flow settings

export DESIGN_NAME = slic_tile
export DESIGN_NICKNAME = slic_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/slic_clock_gate.v $(wildcard $(PROJECT_DIR)/rtl/slic_tile*.v)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/slic_tile.func.sdc
# The flow re-reads its constraints after the clock tree with scan_en free.
export FUNC_SDC = $(PROJECT_DIR)/flow/constraints/slic_tile.flow.sdc

# Floorplan
# The core holds the tile's cell area after the scan swap at 58% (4,063 um2 synthesized at five
# distance units plus 374 um2 for 5,129 scan flops, 4,437 um2 in all). The core is 2,340 sites by
# 224 rows (126.36 x 60.48 um) with four rows of margin on every side. The tile is about 2:1 so
# that the engine stays 2:1 around a spine of about 140 um. Derive the outline again whenever the
# default unit count changes.
export DIE_AREA = 0 0 128.52 62.64
export CORE_AREA = 1.08 1.08 127.44 61.56
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/slic_tile/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/slic_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66

# Clock tree
export POST_CTS_TCL = $(PROJECT_DIR)/flow/slic_tile/post_cts.tcl
