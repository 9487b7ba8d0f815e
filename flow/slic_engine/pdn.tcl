# Engine power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the M7 tracks that the grid may use
# The first straps sit on the first two free tracks inside the core, one VSS and one VDD, so
# neither touches a reserved track. pdngen's offset is to the first strap's center line, and the
# strap pitch is a whole number of reserved periods, which keeps that phase across the die. At 56
# periods of three 64 nm tracks the pitch is 10.752 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set every $::env(M7_RESERVED_EVERY)
set width [$layer getWidth]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
for {set index 0} {$index < [llength $tracks]} {incr index} {
    set x [lindex $tracks $index]
    if {($index - $::env(M7_RESERVED_FIRST)) % $every == 1 && $x - $width / 2 >= [$core xMin]} {
        break
    }
}
set m7_offset [ord::dbu_to_microns [expr {$x - [$core xMin]}]]
set m7_spacing [ord::dbu_to_microns [expr {$track_pitch - $width}]]
set m7_pitch [ord::dbu_to_microns [expr {56 * $every * $track_pitch}]]

# Find the gaps beside the tiles
# The spine's straps end in each channel between tiles and in the margins at the die edge. Each
# gap gets an M7 pair of its own, on free tracks near its middle, or pdngen patches the gap with
# M7 straps on whatever track it finds.
set gaps {}
foreach row [list [$core yMin] [$core yMax]] {
    set edges [list [$core xMin]]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq "slic_tile" && [$box yMin] <= $row && [$box yMax] >= $row} {
            lappend boxes [list [$box xMin] [$box xMax]]
        }
    }
    foreach span [lsort -integer -index 0 $boxes] {
        lappend edges {*}$span
    }
    lappend edges [$core xMax]
    foreach {west east} $edges {
        if {$east - $west >= 4 * $track_pitch} {
            dict set gaps [expr {($west + $east) / 2}] 1
        }
    }
}
set gap_offsets {}
foreach middle [dict keys $gaps] {
    set best ""
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        if {($index - $::env(M7_RESERVED_FIRST)) % $every == 1} {
            set x [lindex $tracks $index]
            if {$best eq "" || abs($x - $middle) < abs($best - $middle)} {
                set best $x
            }
        }
    }
    lappend gap_offsets [ord::dbu_to_microns [expr {$best - [$core xMin]}]]
}

# Build the spine's rails and straps, the M7 via straps and the M8/M9 mesh
# M7 carries only minimum-width straps for the via stacks between M8 and M6, because wide M7
# between the reserved tracks would break wide-wire spacing.
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width [ord::dbu_to_microns $width] -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset
foreach offset $gap_offsets {
    add_pdn_stripe -grid engine -layer M7 -width [ord::dbu_to_microns $width] -spacing $m7_spacing \
        -pitch $m7_pitch -offset $offset -number_of_straps 1
}
# Pair the M8 straps every 10 um, because the minimum-width M7 between them makes most of the
# spine's static drop. Keep the outermost pairs 4 um inside the die edges, where the tiles' edge
# straps cut the M7 via straps short of the V7 enclosure.
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 8.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# Space the V6 cuts, because pdngen's default pitch breaks the V6 spacing rule.
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
# Space the V8 cuts, because the default array breaks the M8/M9 via rules.
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Connect the grid to the tiles' M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells slic_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Connect the grid to the SRAMs' M4 pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
