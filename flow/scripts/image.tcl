# Layout picture

# Read the placed database, or the one that IMAGE_STAGE names (6_final for the routed layout)
set ::stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$::stage.odb

# Draw cells, macros, pins and the straps about 800 pixels wide
# Only the M5 and M6 straps are drawn for a placed database, because at this scale the rails, cell
# pins and the top mesh hide the placement. A routed database adds the signal wires on M2 to M4.
proc picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    foreach layer {M5 M6} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$::stage eq "3_place"} {
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    } else {
        foreach layer {M2 M3 M4} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    file mkdir $::env(REPORTS_DIR)/images
    save_image -resolution [expr {$width / 800.0}] $::env(REPORTS_DIR)/images/$::env(DESIGN_NAME)_$::stage.png
}

# Open the viewer for the picture only
gui::show {if {[catch picture message]} {puts "image: $message"}} false
