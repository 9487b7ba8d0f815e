# Tile views for the engine

# Load one corner
# Each corner gets a session of its own, because with several loaded every view takes the slow
# clock-to-output.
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

# Propagate the clocks and read the parasitics
# A placed tile has no tree yet and keeps ideal clocks, or its views would carry the delay of one
# unbuffered clock net. From the tree on the clocks are propagated, with extracted parasitics once
# the tile is routed.
source $::env(SET_RC_TCL)
if {$::env(VIEW_SOURCE) ne "3_place"} {
    set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Set the input slew
# write_timing_model indexes its tables by output load only, so a view times the tile at the input
# slew of this session whatever edge the engine brings. Run 9's flat timing found a 700 ps edge at a
# far tile's input that the view-based sign-off timed at least 232 ps better. The slow view is
# therefore written at the largest slew that the engine may bring to a data input, and every input
# of both views carries that slew as its max_transition, which the engine's repair and its sign-off
# hold. The fast view keeps ideal edges, the early case for hold.
set input_slew 120.0
if {$corner eq "slow"} {
    set_input_transition $input_slew [all_inputs -no_clocks]
}

# Write the views
set views $::env(RESULTS_DIR)/views_$::env(VIEW_SOURCE)
file mkdir $views
set lib $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib

# Add the input slew limit to every input pin
set fh [open $lib]
set text [read $fh]
close $fh
set limited [regsub -all {(direction : input;)} $text "\\1\n      max_transition : $input_slew;" text]
if {$limited == 0} {
    utl::error FLW 11 "No input pin found in $lib to carry the input slew limit."
}
set fh [open $lib w]
puts -nonewline $fh $text
close $fh
utl::info FLW 12 "Set max_transition $input_slew ps on $limited inputs of $lib."

# Write the abstract with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
utl::info FLW 10 "Wrote the $corner views of $::env(DESIGN_NAME) from $::env(VIEW_SOURCE) to $views."
