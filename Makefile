# Admiral-SLIC

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# The engine's detailed routing takes most of its run, so the engine gets more threads than the tile
ENGINE_CORES ?= 12
export FLOW_HOME

.PHONY: help
help:
	@echo "Flow:      synth-tile synth-tile-dist9 synth-tile-dist5 place-tile tile-placed-views tile-cts-views"
	@echo "           route-tile tile-views synth-engine trial-engine place-engine route-engine ci-flow clean-flow"
	@echo "Checks:    ci signoff model-check reset-check check-floorplan-tile check-floorplan-engine"
	@echo "           flat-timing flat-timing-estimate block-metrics-tile block-metrics-engine"
	@echo "           scan-check scan-check-tile scan-check-mini power-check"
	@echo "Bad input: check-floorplan-bad flat-timing-bad block-metrics-bad scan-check-bad power-check-bad"
	@echo "           views-check-bad"
	@echo "Reports:   image-tile image-engine view-tile view-engine clock-report-tile clock-report-engine"
	@echo "Hand-off:  views views-tile views-engine"

# Flow
# DFFHQx4 is kept out of synthesis because it has no scan twin. The platform overwrites
# DONT_USE_CELLS, which is why the whole list is given on ORFS's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW = python3 flow/stages.py --threads $(NUM_CORES) --set "DONT_USE_CELLS=$(DONT_USE_CELLS)"
ENGINE_FLOW = python3 flow/stages.py --threads $(ENGINE_CORES) --set "DONT_USE_CELLS=$(DONT_USE_CELLS)"
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE_CELLS)"
RESULTS = build/flow/results/asap7
TILE_CONFIG = DESIGN_CONFIG=$(CURDIR)/flow/slic_tile/config.mk
ENGINE_CONFIG = DESIGN_CONFIG=$(CURDIR)/flow/slic_engine/config.mk

.PHONY: synth-tile synth-tile-dist9 synth-tile-dist5 place-tile tile-views tile-cts-views tile-placed-views route-tile \
	synth-engine trial-engine route-engine place-engine ci-flow
synth-tile:
	$(FLOW) slic_tile 1_synth

# Synthesize tiles of nine and of five distance units for their cell counts only
synth-tile-dist9 synth-tile-dist5: synth-tile-dist%:
	$(FLOW) slic_tile yosys --variant dist$* --set "VERILOG_DEFINES=-D SLIC_DIST_UNITS=$*"

place-tile:
	$(FLOW) slic_tile report

tile-views:
	$(FLOW) slic_tile eco-views

tile-placed-views:
	$(FLOW) slic_tile placed-views

# Route the tile through its ECO variant
# Each level's ECO variant starts from its routed base run and is what is signed off.
route-tile:
	$(FLOW) slic_tile eco

synth-engine:
	$(FLOW) slic_engine yosys

# Judge the engine's floorplan with the placed tile's views before the tile is routed
trial-engine: tile-placed-views
	$(FLOW) slic_engine report --variant trial --set TILE_VIEW_DIR=base/views_3_place

tile-cts-views:
	$(FLOW) slic_tile cts-views

route-engine: tile-views
	$(ENGINE_FLOW) slic_engine eco

place-engine: tile-views
	$(ENGINE_FLOW) slic_engine report

ci-flow:
	$(FLOW) slic_tile checks

# Floorplan checks
.PHONY: check-floorplan-tile check-floorplan-engine check-floorplan-bad
check-floorplan-tile:
	$(ORFS) $(TILE_CONFIG) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(CURDIR)/$(RESULTS)/slic_tile/base/3_place.odb

check-floorplan-engine:
	$(ORFS) $(ENGINE_CONFIG) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(CURDIR)/$(RESULTS)/slic_engine/base/3_place.odb

# Read a tile whose scan pins lie on the north edge, and the check must fail
check-floorplan-bad:
	$(ORFS) $(TILE_CONFIG) FLOW_VARIANT=floorplan_bad run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(CURDIR)/tests/cases/floorplan_bad/slic_tile.def

# Print the inputs of CI's early sign-off
.PHONY: print-tile-placed print-engine-synth
print-tile-placed:
	@echo $(RESULTS)/slic_tile/base/3_place.odb

print-engine-synth:
	@echo $(RESULTS)/slic_engine/base/1_2_yosys.v

# Views
.PHONY: image-tile image-engine view-tile view-engine
IMAGE_STAGE ?= 3_place
IMAGE_VARIANT ?= base
# Write a picture of a level's layout
# The picture is cut to 32 colours so that it stays small enough to keep with a run record.
image-tile image-engine: image-%:
	QT_QPA_PLATFORM=offscreen $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/slic_$*/config.mk run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl RUN_LOG_NAME_STEM=image IMAGE_STAGE=$(IMAGE_STAGE) \
		FLOW_VARIANT=$(IMAGE_VARIANT)
	convert build/flow/reports/asap7/slic_$*/$(IMAGE_VARIANT)/images/slic_$*_$(IMAGE_STAGE).png -colors 32 \
		build/flow/reports/asap7/slic_$*/$(IMAGE_VARIANT)/images/slic_$*_$(IMAGE_STAGE).png

view-tile view-engine: view-%:
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/slic_$*/config.mk gui_3_place.odb

# Hand-off views
# Write both levels' views for the SoC from their routed databases and time the hand-off SDC
# against the original constraints. The flow is not run again.
.PHONY: views views-tile views-engine views-check-bad
views: views-tile views-engine

views-tile views-engine: views-%:
	scripts/views.sh $*

# Move one input budget of the tile's hand-off SDC by 20 ps, or hold scan_en at 1 on its port in
# the shift SDC, and the check must fail on each
views-check-bad:
	scripts/views.sh --bad tile

.PHONY: clean-flow
clean-flow:
	rm -rf build/flow

# Checks
.PHONY: ci signoff reset-check model-check
ci:
	scripts/ci.sh

# Build every level to GDS, then sign off each level and run the script checks
# The whole run takes hours.
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh

reset-check:
	scripts/reset_xcheck.sh 8

model-check:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Time both levels' final netlists and parasitics flat, in every mode and corner
.PHONY: flat-timing flat-timing-estimate flat-timing-bad block-metrics-tile block-metrics-engine block-metrics-bad
flat-timing:
	scripts/flat_timing.sh

# Time the clock-tree databases with placement parasitics
# The figures are estimates.
flat-timing-estimate:
	scripts/flat_timing.sh --estimate $(RESULTS)/slic_engine/base/4_cts.odb $(RESULTS)/slic_tile/base/4_cts.odb

# Widen the clock uncertainty past what the design meets, and the check must fail
flat-timing-bad:
	scripts/flat_timing.sh --bad

# Report a level's SLVT share, clock-gating coverage, utilization, skew and insertion delay
block-metrics-tile block-metrics-engine: block-metrics-%:
	scripts/block_metrics.sh $*

# Read the tile's placed database, which has no clock tree, and the check must fail
block-metrics-bad:
	scripts/block_metrics.sh --bad tile

# Shift through every chain of the final netlists, with capture cycles between shifts
.PHONY: scan-check scan-check-tile scan-check-bad scan-check-mini
scan-check:
	scripts/scan_shift.sh

scan-check-tile:
	scripts/scan_shift.sh --tile

# Register the tile's scan_en at its boundary, and the check must fail
scan-check-bad:
	scripts/scan_shift.sh --tile --bad scan-en

# Run the engine's chain order on a small engine of three tile copies before the engine is routed
scan-check-mini:
	python3 tests/scan/mini_engine.py 3 build/scan/mini_engine.v
	scripts/scan_shift.sh --out build/scan/mini_engine build/scan/mini_engine.v $(RESULTS)/slic_tile/base/6_final.v

# Report the power of the full-load, idle and half-load windows on the final netlists at TT
.PHONY: power-check power-check-bad
power-check:
	scripts/power_ratios.sh

# Swap the full-load and idle windows, and the check must fail
power-check-bad:
	scripts/power_ratios.sh --bad --reuse

# Report a routed level's clock arrivals by leaf driver, clock wire by layer and hold endpoints at
# the fast corner
.PHONY: clock-report-engine clock-report-tile
clock-report-engine:
	$(ORFS) $(ENGINE_CONFIG) CORNERS=fast CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_report

clock-report-tile:
	$(ORFS) $(TILE_CONFIG) FLOW_VARIANT=eco CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_report
