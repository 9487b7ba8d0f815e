# Engine macro placement

# Read the core and the placement grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]

# Snap a coordinate to the placement grid of the core
proc snap {value origin step} {
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Find the tiles and the SRAMs
# Tiles are found by master, SRAMs by master and by the unit in their instance path.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "slic_tile"} {
        if {![regexp {tile[^0-9]*([0-9]+)} $name -> index]} {
            utl::error FLW 30 "No tile index in $name"
        }
        dict set tiles $index $inst
        continue
    }
    if {![string match fakeram_* $master]} {
        continue
    }
    set unit ""
    foreach {pattern role} {*u_pixel* pixel *u_label* label *u_center_store* center *u_accum* accumulator} {
        if {[string match $pattern $name]} {
            set unit $role
        }
    }
    if {$unit eq ""} {
        utl::error FLW 31 "SRAM $name belongs to no known unit"
    }
    regexp {x([0-9]+)$} $master -> words
    dict lappend srams $unit,$words $name
}
foreach {key count} {pixel,128 2 pixel,64 2 label,128 2 label,64 2 center,64 2 accumulator,128 4} {
    if {![dict exists $srams $key] || [llength [dict get $srams $key]] != $count} {
        utl::error FLW 32 "Expected $count SRAMs for $key"
    }
    dict set srams $key [lsort -dictionary [dict get $srams $key]]
}
if {[dict size $tiles] != 8} {
    utl::error FLW 33 "Expected 8 tiles, found [dict size $tiles]"
}

# Place the tile rows
# Tiles 0 to 3 run west to east along the north edge in R0 and tiles 4 to 7 along the south edge
# in MX, so every tile's pin edge faces the spine.
set master [[dict get $tiles 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [ord::microns_to_dbu $::env(TILE_CHANNEL)]
set row_width [expr {4 * $width + 3 * $channel}]
set west [snap [expr {([$core xMin] + [$core xMax] - $row_width) / 2}] [$core xMin] $site]
set north [snap [expr {[$core yMax] - $height}] [$core yMin] $row_height]
if {$north + $height > [$core yMax]} {
    set north [expr {$north - $row_height}]
}
set south [$core yMin]
foreach index [lsort -integer [dict keys $tiles]] {
    set column [expr {$index % 4}]
    set x [snap [expr {$west + $column * ($width + $channel)}] [$core xMin] $site]
    set y [expr {$index < 4 ? $north : $south}]
    set orient [expr {$index < 4 ? "R0" : "MX"}]
    place_macro -macro_name [[dict get $tiles $index] getName] -orientation $orient \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Remove the rows beside the tiles
# The channels between tiles carry only the grid. Rows there would be a few microns long, and
# their rails would have no strap to reach.
set removed 0
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMax] <= $south + $height || [$box yMin] >= $north} {
        odb::dbRow_destroy $site_row
        incr removed
    }
}
utl::info FLW 35 "Removed $removed rows beside the tile rows."

# Place the SRAMs upright in one row along the spine
# Facing pairs share the logic between them. The western SRAM is mirrored (MY) so that its pins
# face east, and the eastern one stays R0 with its pins facing west. The fakeram_256x64 come in
# stacked pairs. From west to east the row holds the AXI port registers, the pixel row buffer, the
# label buffer, the center store, the four accumulator banks, and the dividers and command logic by
# the east pins.
set spine_center [expr {($south + $height + $north) / 2}]
set pair_gap 18
# Stacked SRAMs stand 0.54 um apart
# Each fakeram_256x64's rd_out[0] pin lies on M4 0.048 um above its lower edge, and the SRAM below
# obstructs M4 up to its upper edge. Stacked flush, the pin's wire broke M4 spacing against the
# lower SRAM at all three stacks after 25 rounds of detailed routing on runs 2, 3, 9, 10 and the
# release run (runs/release_1_0.rst).
set stack_gap [ord::microns_to_dbu 0.54]
set group_gap 16
set plan [list \
    {space 40} \
    {pixel,128 0 MY} "space $pair_gap" {pixel,128 1 R0} "space $group_gap" \
    {pixel,64 {0 1} MY} "space $pair_gap" {label,64 {0 1} R0} "space $group_gap" \
    {label,128 0 MY} "space $pair_gap" {label,128 1 R0} "space $group_gap" \
    {center,64 {0 1} MY} "space $pair_gap" {accumulator,128 0 R0} "space $group_gap" \
    {accumulator,128 1 MY} "space $pair_gap" {accumulator,128 2 R0} "space $group_gap" \
    {accumulator,128 3 MY}]
set x [$core xMin]
foreach item $plan {
    lassign $item key members orient
    if {$key eq "space"} {
        set x [expr {$x + [ord::microns_to_dbu $members]}]
        continue
    }
    set x [snap $x [$core xMin] $site]
    set column_width 0
    set stack [lmap member $members {$block findInst [lindex [dict get $srams $key] $member]}]
    set total [expr {([llength $stack] - 1) * $stack_gap}]
    foreach sram $stack {
        set total [expr {$total + [[$sram getMaster] getHeight]}]
    }
    set y [snap [expr {$spine_center - $total / 2}] [$core yMin] $row_height]
    set first 1
    foreach sram $stack {
        if {!$first} {
            # Keep cells out of the gap between the two SRAMs of a stack
            set gap_x1 [expr {$x + [[$sram getMaster] getWidth]}]
            odb::dbBlockage_create $block $x $y $gap_x1 [expr {$y + $stack_gap}]
            set y [expr {$y + $stack_gap}]
        }
        set first 0
        place_macro -macro_name [$sram getName] -orientation $orient \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set y [expr {$y + [[$sram getMaster] getHeight]}]
        set column_width [expr {max($column_width, [[$sram getMaster] getWidth])}]
    }
    set x [expr {$x + $column_width}]
}
utl::info FLW 34 "Placed 8 tiles and 14 SRAMs; the SRAM row ends [ord::dbu_to_microns [expr {[$core xMax] - $x}]] um from the east edge."
