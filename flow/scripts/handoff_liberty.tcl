# Hand-off timing model of one corner

# Load the routed level at one corner
# Each corner gets a session of its own, because with several loaded the fast model takes the slow
# delays.
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)

# Read the flow constraints without port drivers, then the parasitics
# write_timing_model would count the clock port's driving cell into every arc. The flow
# constraints leave scan_en free, so the model holds the shift paths as well. With the
# parasitics read first, the model's input pins took the 5 fF port load as their own.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the model
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
puts "views: $design.$corner: wrote $::env(VIEW_DIR)/${design}_$corner.lib"
