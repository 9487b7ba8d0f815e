# Bad floorplan case

# Read the kit's LEFs
set here [file dirname [file normalize [info script]]]
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
read_lef $kit/asap7sc7p5t_28_L_1x_220121a.lef

# Write a netlist of 24 flops in a row
set channel [file tempfile netlist floorplan_bad.v]
puts $channel "module slic_tile (clk, rst_n, ctl_tile, pix_valid, ctr_req_valid, flush_valid, res_valid,"
puts $channel "  scan_en, scan_in, scan_out);"
puts $channel "  input clk, rst_n, ctl_tile, pix_valid, flush_valid, scan_en, scan_in;"
puts $channel "  output ctr_req_valid, res_valid, scan_out;"
puts $channel "  wire \[24:0\] chain;"
puts $channel "  assign chain\[0\] = scan_in;"
for {set index 0} {$index < 24} {incr index} {
    puts $channel "  DFFHQNx1_ASAP7_75t_L r$index (.CLK(clk), .D(chain\[$index\]), .QN(chain\[[expr {$index + 1}]\]));"
}
puts $channel "  assign scan_out = chain\[24\];"
puts $channel "  assign ctr_req_valid = chain\[12\];"
puts $channel "  assign res_valid = chain\[6\];"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design slic_tile
file delete $netlist

# Size the outline for 58% and place the cells in rows
initialize_floorplan -die_area {0 0 8.64 4.32} -core_area {1.08 1.08 6.48 3.24} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set index 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    set x [expr {1.08 + ($index % 5) * 1.08}]
    set y [expr {1.08 + ($index / 5) * 0.27}]
    [$block findInst $inst] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    [$block findInst $inst] setPlacementStatus PLACED
    incr index
}

# Put the pins on the south edge in interface order, except the scan pins
# The scan pins go on the north edge, so the floorplan check must fail on this tile. Every other
# tile rule holds: 58% utilization, a 2:1 outline, the interfaces in order from west to east and
# the clock and reset in the middle.
foreach {name x} {ctl_tile 0.6 pix_valid 1.5 clk 3.6 rst_n 3.9 ctr_req_valid 4.5 flush_valid 5.3 res_valid 6.0} {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary -location [list $x 0]
}
foreach {name x} {scan_en 6.5 scan_in 6.8 scan_out 7.1} {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary -location [list $x 4.32]
}

# Give the tile its M6 supply straps as pins
set layer [[ord::get_db_tech] findLayer M6]
foreach {name kind y} {VDD POWER 1.6 VSS GROUND 2.7} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $kind
    set term [odb::dbBTerm_create $net $name]
    $term setSigType $kind
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer [ord::microns_to_dbu 1.08] [ord::microns_to_dbu $y] \
        [ord::microns_to_dbu 6.48] [ord::microns_to_dbu [expr {$y + 0.288}]]
    $pin setPlacementStatus FIRM
}

# Write the DEF beside this script
# Run openroad -exit tests/cases/floorplan_bad/generate.tcl to write it again.
write_def $here/slic_tile.def
