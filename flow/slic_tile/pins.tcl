# Tile pins

# Order the ports by interface
# Every pin lies on the south edge, which faces the spine. The interfaces run west to east in this
# order, and the clock and the reset sit in the middle of the row.
set block [ord::get_db_block]
set groups {ctl_ pix_ ctr_ flush_ res_ scan_}
set ordered {}
foreach prefix $groups {
    set names {}
    foreach term [$block getBTerms] {
        if {[string match "${prefix}*" [$term getName]]} {
            lappend names [$term getName]
        }
    }
    lappend ordered {*}[lsort -dictionary $names]
}
set middle [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle clk rst_n]

# Check that every port belongs to an interface
set placed [llength $ordered]
set total [llength [$block getBTerms]]
if {$placed != $total} {
    utl::error FLW 1 "pins.tcl orders $placed of $total ports; every port must belong to an interface"
}

# Spread the pins over the M5 tracks
set layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set die [$block getDieArea]
set margin [ord::microns_to_dbu 2.0]
set west [expr {[$die xMin] + $margin}]
set span [expr {[$die dx] - 2 * $margin}]
set length 0.192
set y [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]
set used {}
set index 0
foreach name $ordered {
    set target [expr {$west + ($index + 0.5) * $span / $placed}]
    set best [lindex $tracks 0]
    foreach x $tracks {
        if {abs($x - $target) < abs($best - $target)} {
            set best $x
        }
    }
    if {[dict exists $used $best]} {
        utl::error FLW 2 "pins.tcl put two pins on the M5 track at [ord::dbu_to_microns $best] um"
    }
    dict set used $best 1
    place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $length] -force_to_die_boundary \
        -location [list [ord::dbu_to_microns $best] $y]
    incr index
}
utl::info FLW 3 "Placed $placed pins on the south edge, [format %.3f [expr {[ord::dbu_to_microns $span] / $placed}]] um apart."
