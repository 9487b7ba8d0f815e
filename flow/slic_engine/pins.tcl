# Engine pins

# Find the spine
# The tile rows sit flush with the core's north and south edges, so the spine is the band between them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tile_height [[[ord::get_db] findMaster slic_tile] getHeight]
set spine_bottom [expr {[$core yMin] + $tile_height}]
set spine_top [expr {[$core yMax] - $tile_height}]
set spine_center [expr {($spine_bottom + $spine_top) / 2}]
set margin [ord::microns_to_dbu 2.0]

# Spread pins over the spine's height on M4 and M6
# Alternate the two layers so that neighboring pins sit on different tracks.
proc spread {block names edge low high die} {
    set layers {M4 M6}
    set inset [ord::microns_to_dbu 0.096]
    set x [expr {$edge eq "west" ? [$die xMin] + $inset : [$die xMax] - $inset}]
    set count [llength $names]
    set used {}
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
        set target [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
        set best ""
        foreach y $tracks {
            if {[dict exists $used $layer,$y]} {
                continue
            }
            if {$best eq "" || abs($y - $target) < abs($best - $target)} {
                set best $y
            }
        }
        dict set used $layer,$best 1
        set size [expr {$layer eq "M4" ? {0.192 0.024} : {0.192 0.032}}]
        place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $best]]
        incr index
    }
}

# List the ports that match any of the patterns, in dictionary order
proc ports {block patterns} {
    set names {}
    foreach term [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Place the AXI master on the west edge, around the clock and reset
# clk and rst_n sit on the spine's center line, and the AXI pins fill the spine's height on both
# sides.
set axi [ports $block {m_axi_*}]
set half [expr {[llength $axi] / 2}]
set gap [ord::microns_to_dbu 1.0]
spread $block [lrange $axi 0 [expr {$half - 1}]] west [expr {$spine_bottom + $margin}] [expr {$spine_center - $gap}] $die
set west_pins [ord::dbu_to_microns [expr {[$die xMin] + [ord::microns_to_dbu 0.096]}]]
place_pin -pin_name clk -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
    -location [list $west_pins [ord::dbu_to_microns $spine_center]]
place_pin -pin_name rst_n -layer M6 -pin_size {0.192 0.032} -force_to_die_boundary \
    -location [list $west_pins [ord::dbu_to_microns $spine_center]]
spread $block [lrange $axi $half end] west [expr {$spine_center + $gap}] [expr {$spine_top - $margin}] $die

# Place the streams and scan on the east edge
spread $block [ports $block {s_cmd_* m_sts_* scan_*}] east [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}] $die

# Check that every port is placed
set placed 0
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]]} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 4 "pins.tcl placed $placed of [llength [$block getBTerms]] ports"
}
utl::info FLW 5 "Placed $placed engine pins on the west and east edges of the spine."
