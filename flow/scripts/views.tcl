# Tile views for the engine

# Load one corner
# Each corner gets a session of its own: with several loaded, every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Read the constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)

# Parasitics of the routed tile, or estimates from placement
# Only the routed tile has a clock tree. A placed tile keeps ideal clocks, or its views would carry
# the delay of one unbuffered clock net.
source $::env(SET_RC_TCL)
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Write the views
set views $::env(RESULTS_DIR)/views_$::env(VIEW_SOURCE)
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
utl::info FLW 10 "Wrote the $corner views of $::env(DESIGN_NAME) from $::env(VIEW_SOURCE) to $views."
