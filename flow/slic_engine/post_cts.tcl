# Engine clock tree completion

# Read the rebalance procedures and pick the clock buffer
source $::env(REBALANCE_TCL)
set block [ord::get_db_block]
set ::clock_buffer_master BUFx24_ASAP7_75t_L

# Create a clock net
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Place a clock buffer between two nets
# Coordinates are in um. Every buffer stands in a gap between the SRAMs of the spine, and detailed
# placement legalizes it.
proc clock_buffer {name x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_buffer_master]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Run a line of buffers from a net through the points given
# The proc returns the last buffer's output net.
proc clock_line {prefix input points} {
    set net $input
    set index 0
    foreach point $points {
        lassign $point x y
        set output [clock_net "${prefix}_$index"]
        clock_buffer "${prefix}_buf_$index" $x $y $net $output
        set net $output
        incr index
    }
    return $net
}

# Average the clock arrival of a list of pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Build the tiles' clock trunk
# pre_cts.tcl took the tiles and SRAMs off the clock net, so the builder's tree holds only the
# spine's registers and clock gates. The tiles' trunk is a repeated line along the spine's center
# from the west port to the engine's center, then an H of equal branches to the four tile columns.
set root_name [lindex $::tile_clocks 0 1]
foreach entry $::tile_clocks {
    if {[lindex $entry 1] ne $root_name} {
        utl::error FLW 55 "Tile [lindex $entry 0] was clocked from [lindex $entry 1], not $root_name"
    }
}
set root [$block findNet $root_name]
if {[$root getBTerms] eq {}} {
    utl::error FLW 56 "The tiles' clock net $root_name is not the clock port's"
}
set tile_pin_x {}
foreach entry $::tile_clocks {
    set tile [$block findInst [lindex $entry 0]]
    set box [[$tile findITerm clk] getBBox]
    dict set tile_pin_x [lindex $entry 0] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set columns [lsort -real -unique [dict values $tile_pin_x]]
if {[llength $columns] != 4} {
    utl::error FLW 57 "Expected four tile columns, found $columns"
}
lassign $columns x0 x1 x2 x3
set spine_y [ord::dbu_to_microns [[[lindex [[$block findBTerm [$root getName]] getBPins] 0] getBBox] yMin]]
set center_x [expr {($x0 + $x3) / 2}]
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]

# Run the trunk from the port to the center, about 65 um a stage
set center [clock_line clk_trunk $root [list \
    [list 3.0 [expr {$spine_y + 3}]] [list $x0 [expr {$spine_y + 3}]] [list $west_x [expr {$spine_y + 3}]] \
    [list $x1 [expr {$spine_y + 3}]] [list $center_x [expr {$spine_y + 3}]]]]
# Start the tiles' branch with a buffer of its own at the center
# The branch can then be delayed apart from the register tree.
set tiles_root [clock_line clk_tiles $center [list [list $center_x [expr {$spine_y + 6}]]]]
# Build the H from the center to the west and east branch points, then to the columns
set west [clock_line clk_trunk_w $tiles_root [list [list $x1 [expr {$spine_y - 3}]] [list $west_x [expr {$spine_y - 3}]]]]
set east [clock_line clk_trunk_e $tiles_root [list [list $x2 [expr {$spine_y - 3}]] [list $east_x [expr {$spine_y - 3}]]]]
set column_nets {}
foreach x [list $x0 $x1] index {0 1} {
    dict set column_nets $x [clock_line clk_column_$index $west [list [list $x $spine_y]]]
}
foreach x [list $x2 $x3] index {2 3} {
    dict set column_nets $x [clock_line clk_column_$index $east [list [list $x $spine_y]]]
}
# Give each tile pin a buffer of its own beside it
# A column tap that drove both tiles of its column over 200 um gave their pins 133 ps of slew at
# the slow corner (run 6).
set tile_pins {}
set tile_index 0
foreach entry $::tile_clocks {
    set name [lindex $entry 0]
    set term [[$block findInst $name] findITerm clk]
    set box [$term getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    # One um off the pin, on the spine's side
    set buffer_y [expr {$pin_y < $spine_y ? $pin_y + 1 : $pin_y - 1}]
    set tile_net [clock_line clk_tile_$tile_index [dict get $column_nets [dict get $tile_pin_x $name]] \
        [list [list [dict get $tile_pin_x $name] $buffer_y]]]
    $term connect $tile_net
    lappend tile_pins [get_pins $name/clk]
    incr tile_index
}
utl::info FLW 58 "Built the tiles' clock trunk: 5 stages to the center at x $center_x um, 4 to each tile column, 1 beside each tile pin."

# Move the register tree's top to the center
# The builder's tree starts with wire repeaters from the west port to its root buffers, and the
# center takes their place.
set top $root
set repeaters {}
while {1} {
    set loads {}
    foreach term [$top getITerms] {
        if {[$term isInputSignal] && [[$term getInst] getName] ne "clk_trunk_buf_0"} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1} {
        break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(wire|max_length)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        break
    }
    lappend repeaters $inst
    set top [[$inst findITerm Y] getNet]
}
set top_name [$top getName]
set tree_loads {}
foreach term [$top getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getName] ne "clk_trunk_buf_0"} {
        lappend tree_loads $term
    }
}
foreach term $tree_loads {
    $term disconnect
}
foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $root && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach term $tree_loads {
    $term connect $center
}
utl::info FLW 59 "Moved [llength $tree_loads] loads of the register tree's top net $top_name to the center, removed [llength $repeaters] wire repeaters."

# List the registers below a net, through buffers, inverters and clock gates
proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[$term getMTerm] ne "" && [[$term getMTerm] getName] eq "CLK"} {
                    lappend found [$inst getName]
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# Find the clock pins of a list of registers
proc pin_list {names} {
    return [lmap name $names {get_pins $name/CLK}]
}

# Remove a buffer and move its loads to its input net
proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    odb::dbInst_destroy $inst
    foreach term $loads {
        $term disconnect
        $term connect $input
    }
    odb::dbNet_destroy $output
}

# Put a buffer behind a net and move the net's loads to its output
# The loads of the excluded instances stay on the net.
proc extend_chain {net name x y {exclude {}}} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getInst] getName] ni $exclude} {
            lappend loads $term
        }
    }
    set output [clock_net $name]
    foreach term $loads {
        $term disconnect
        $term connect $output
    }
    clock_buffer ${name}_buf $x $y $net $output
    return $output
}

# Propagate the clocks
set_propagated_clock [all_clocks]

# Cut the builder's delay chain
# The builder hangs the clock gates at the top and delays the ungated registers behind a chain of
# delay buffers to meet the gated branches. In the first trial that chain held 17 buffers and put
# the ungated registers about 250 ps after the gated ones. The chain is cut to the length that
# brings the means of both groups together.
set chain {}
foreach term [$center getITerms] {
    if {[$term isInputSignal] && [string match delaybuf_* [[$term getInst] getName]]} {
        set inst [$term getInst]
        while {[string match delaybuf_* [$inst getName]]} {
            lappend chain $inst
            set loads [lmap t [[[$inst findITerm Y] getNet] getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
        }
    }
}
if {[llength $chain] >= 2} {
    set ungated [registers_below [[[lindex $chain end] findITerm Y] getNet]]
    set all [registers_below $center]
    set gated [lmap name $all {expr {$name in $ungated ? [continue] : $name}}]
    estimate_parasitics -placement
    set ungated_pins [pin_list $ungated]
    set gated_pins [pin_list $gated]
    set step [expr {[get_property [get_pins [[lindex $chain 1] getName]/Y] arrival_max_rise] - \
        [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]}]
    set late [expr {[mean_arrival $ungated_pins] - [mean_arrival $gated_pins]}]
    set cut [expr {max(0, min([llength $chain], round($late / $step)))}]
    utl::info FLW 61 [format "Delay chain of %d buffers (%.1f ps each) ahead of %d ungated registers, %.1f ps after %d gated ones: cutting %d." \
        [llength $chain] $step [llength $ungated] $late [llength $gated] $cut]
    foreach inst [lrange $chain 0 [expr {$cut - 1}]] {
        remove_buffer $inst
    }
    estimate_parasitics -placement
    utl::info FLW 62 [format "Ungated registers now %.1f ps after the gated ones." \
        [expr {[mean_arrival $ungated_pins] - [mean_arrival $gated_pins]}]]
}

# Balance the tiles against the registers
# The spine's registers are to be clocked one tile insertion delay after the tiles' clock pins, as
# the tile's own registers are. Buffers go onto whichever side is early until the two are within
# half a stage.
set flop_pins [pin_list [registers_below $center]]
set target [tile_insertion [lindex $::env(SLOW_BLOCK_LIBS) 0]]
set tile_end $tiles_root
set register_end $center
set tile_stages 0
set register_stages 0
for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set tiles [mean_arrival $tile_pins]
    set flops [mean_arrival $flop_pins]
    set offset [expr {$flops - $tiles - $target}]
    utl::info FLW 60 [format "Tile pins at %.1f ps, registers at %.1f ps: %.1f ps apart (aim %.1f), %d tile and %d register delay stages." \
        $tiles $flops [expr {$flops - $tiles}] $target $tile_stages $register_stages]
    if {abs($offset) < 15} {
        break
    }
    if {$offset > 0} {
        # Delay the tiles ahead of the H when the registers are late
        set x $center_x
        set y [expr {$spine_y + 7.5 + 1.5 * $tile_stages}]
        set tile_end [extend_chain $tile_end clk_tiles_delay_$tile_stages $x $y]
        incr tile_stages
    } else {
        # Delay the register tree when the tiles are late
        set x $center_x
        set y [expr {$spine_y - 7.5 - 1.5 * $register_stages}]
        set register_end [extend_chain $register_end clk_spine_delay_$register_stages $x $y \
            [list clk_tiles_buf_0 clk_spine_delay_[expr {$register_stages - 1}]_buf]]
        incr register_stages
    }
}
set spine_clock $center

# Hang the SRAMs on the register tree
# Each SRAM goes back to the tree of the clock net it had before the tree was built. Of that tree's
# nets whose driver stands within 120 um of the SRAM's clock pin, it takes the one whose arrival is
# nearest to 75 ps (slow corner) ahead of the mean clock arrival at the registers that drive the
# SRAM's inputs. The macros want 50 ps of hold on every input, which at the same clock as their
# write registers cost about 1,500 inputs several hold buffers each. With the SRAMs 20 ps ahead the
# engine's second tree run ran out of hold buffers (RSZ-0060 at 13,334), its worst misses at the
# pixel buffer's write data. 75 ps ahead at the slow corner is about 50 ps at the fast one. The
# write paths give it from their setup slack, and the read paths gain it. Nearest-leaf hook-up in
# the trial put one SRAM 180 ps after its write registers, on a slow leaf. The search follows
# buffers only, so it never crosses a clock gate and never enters the tiles' trunk.
# Each SRAM gets a buffer of its own beside its clock pin. Hung straight on a tree net up to 112 um
# away, the placement estimate gave the pin up to 208 ps of wire delay, and the third tree run then
# needed 14,507 hold buffers and still missed hold by 114 ps. With the buffer, a trial of the same
# tree repaired hold completely with 6,004.
# An SRAM behind a clock gate gets a copy of that gate beside its clock pin instead of a buffer, and
# the copy is hung on the free clock's tree. The gate stands among the registers that it clocks, and
# its own small tree left the label buffer's SRAMs about 300 ps after their aim (run 6).

estimate_parasitics -placement
set reach [ord::microns_to_dbu 120]
set sram_index 0
set sram_aims {}
# The SRAM's own buffer adds about 25 ps to the tree net's arrival, and a gate copy about 45 ps
set sram_buffer_delay 25
set sram_gate_delay 45
foreach entry $::sram_clocks {
    lassign $entry name root_name
    set sram [$block findInst $name]
    # The clock port's own net now reaches the registers from the center
    if {$root_name eq [$root getName]} {
        set tree_root $spine_clock
    } else {
        set tree_root [$block findNet $root_name]
    }
    if {$tree_root eq "NULL"} {
        utl::error FLW 51 "The clock net $root_name of $name is gone after the tree"
    }
    set gate ""
    set delay $sram_buffer_delay
    foreach term [$tree_root getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            set gate [$term getInst]
        }
    }
    if {$gate ne ""} {
        set tree_root $spine_clock
        set delay $sram_gate_delay
    }
    set writers {}
    set inputs [lmap pin [get_pins $name/*] {expr {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk" ? $pin : [continue]}}]
    foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend writers [get_pins [get_full_name $cell]/CLK]
        }
    }
    if {![llength $writers]} {
        utl::error FLW 63 "No register drives the inputs of $name"
    }
    set aim [expr {[mean_arrival $writers] - 75}]
    set pin [[$sram findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach net [tree_nets $tree_root] {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set driver [$term getInst]
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance > $reach} {
                continue
            }
            set arrival [get_property [get_pins [$driver getName]/[[$term getMTerm] getName]] arrival_max_rise]
            set miss [expr {abs($arrival + $delay - $aim)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $net $arrival $distance]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 64 "No net of the tree of $root_name lies within 120 um of $name"
    }
    lassign $best miss net arrival distance
    # A buffer of its own beside the clock pin keeps the tree net's long branch off the macro's pin
    set macro [$sram getBBox]
    set buffer_x [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - [ord::microns_to_dbu 2] : [$macro xMax] + [ord::microns_to_dbu 1]}]
    set sram_net [clock_net clk_sram_$sram_index]
    if {$gate eq ""} {
        clock_buffer clk_sram_${sram_index}_buf [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $y] $net $sram_net
    } else {
        # The copy is the library's ICGx4, because the unit's own ICGx1 gave the macro's 25 fF
        # clock pin 235 ps of slew at the slow corner (run 6).
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster ICGx4_ASAP7_75t_L] clk_sram_${sram_index}_gate]
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $net
        [$copy findITerm GCLK] connect $sram_net
        $copy setLocation $buffer_x $y
        $copy setPlacementStatus PLACED
        set root_name "$root_name, gate copied"
    }
    [$sram findITerm clk] connect $sram_net
    lappend sram_aims [list $name $aim [llength $writers] [$net getName] $root_name [ord::dbu_to_microns $distance]]
    incr sram_index
}
estimate_parasitics -placement
foreach entry $sram_aims {
    lassign $entry name aim writers net_name root_name distance
    utl::info FLW 52 [format "%s clocked from %s (tree of %s, %.1f um away) beside its pin: %.1f ps, aim %.1f ps from %d write registers." \
        $name $net_name $root_name $distance [get_property [get_pins $name/clk] arrival_max_rise] $aim $writers]
}

# Feed far clock sinks through lines of buffers
# On the global routes of run 7 a few upper nets of the tree came out 60 to 112 ps slower than on
# the placement estimate (clknet_2_1_0_clk_regs with 70 ps estimated and 182 ps routed over
# 346 um), and every register below them with it. The registers spread from 731 to 1,079 ps where
# the estimate had them within 692 to 786 ps. An unbuffered wire's delay grows with the square of
# its length, so a detour of the router costs most there. Every clock net's sinks are cut into
# groups no wider than twice the reach, and each group that lies farther than the reach from its
# driver is fed through a line of buffers at most one reach apart.
proc clock_reach {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set lines 0
    set buffers 0
    foreach net $nets {
        set driver ""
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                set box [$term getBBox]
                lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
            }
        }
        if {$driver eq "" || ![llength $sinks]} {
            continue
        }
        set box [$driver getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        foreach sink $sinks {
            lassign $sink x y
            set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        if {$far <= $limit} {
            continue
        }

        # Group the sinks in columns no wider than two reaches, then in rows within each column
        set groups {}
        set column {}
        set column_start ""
        foreach sink [lsort -integer -index 0 $sinks] {
            if {$column_start ne "" && [lindex $sink 0] - $column_start > 2 * $limit} {
                lappend groups $column
                set column {}
                set column_start ""
            }
            if {$column_start eq ""} {
                set column_start [lindex $sink 0]
            }
            lappend column $sink
        }
        lappend groups $column
        set cut {}
        foreach column $groups {
            set row {}
            set row_start ""
            foreach sink [lsort -integer -index 1 $column] {
                if {$row_start ne "" && [lindex $sink 1] - $row_start > 2 * $limit} {
                    lappend cut $row
                    set row {}
                    set row_start ""
                }
                if {$row_start eq ""} {
                    set row_start [lindex $sink 1]
                }
                lappend row $sink
            }
            lappend cut $row
        }

        # Feed each far group through a line of buffers
        foreach group $cut {
            set x 0
            set y 0
            foreach sink $group {
                incr x [lindex $sink 0]
                incr y [lindex $sink 1]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $limit && [llength $cut] == 1} {
                continue
            }
            set stages [expr {max(1, int(ceil(double($distance) / $limit)))}]
            set input $net
            for {set stage 1} {$stage <= $stages} {incr stage} {
                while {[$block findNet "clk_reach_$buffers"] ne "NULL"} {
                    incr buffers
                }
                set name "clk_reach_$buffers"
                set buffer [odb::dbInst_create $block $master ${name}_buf]
                set output [odb::dbNet_create $block $name]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $output
                # Place the buffers along an L from the driver, first in x and then in y
                set fraction [expr {double($stage) / $stages}]
                set along [expr {$fraction * $distance}]
                set run_x [expr {abs($x - $driver_x)}]
                if {$along <= $run_x} {
                    set buffer_x [expr {$driver_x + ($x >= $driver_x ? 1 : -1) * $along}]
                    set buffer_y $driver_y
                } else {
                    set buffer_x $x
                    set buffer_y [expr {$driver_y + ($y >= $driver_y ? 1 : -1) * ($along - $run_x)}]
                }
                $buffer setLocation [expr {int($buffer_x)}] [expr {int($buffer_y)}]
                $buffer setPlacementStatus PLACED
                set input $output
                incr buffers
            }
            foreach sink $group {
                set term [lindex $sink 2]
                $term disconnect
                $term connect $input
            }
            incr lines
        }
    }
    utl::info FLW 68 "Clock reach: $lines groups fed through $buffers buffers at most $limit_um um apart."
}
remove_dummy_loads
clock_reach 70

# Cut the clock nets that span too far
# On the global routes of run 9 one net of the register tree, 17 buffer inputs within 70 um of
# their driver, had 227.7 ps of wire delay to its last sink and put 260 of the 715 latest
# registers late (placement estimate 102 ps, run record "Engine run 9: an early clock for the
# spine's reset register"). At about 20 ohm/um on M4 and M5 a net's wire delay grows with the
# square of its span, so every clock net whose driver and sinks span more than the limit (half
# perimeter) is cut in two along its longer side, each half behind a buffer at its center, until
# every net fits.
proc clock_span {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set queue {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![regexp {^clk_(trunk|tiles|column|tile_)} [$net getName]]} {
            lappend queue $net
        }
    }
    set buffers 0
    set split 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver ""
        set sinks {}
        foreach term [$net getITerms] {
            set box [$term getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
            if {[$term isOutputSignal]} {
                set driver $point
            } elseif {[$term isInputSignal]} {
                lappend sinks $point
            }
        }
        if {$driver eq "" || [llength $sinks] < 3} {
            continue
        }
        set xs [lmap point [concat [list $driver] $sinks] {lindex $point 0}]
        set ys [lmap point [concat [list $driver] $sinks] {lindex $point 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $limit} {
            continue
        }

        # Halve the sinks at the median of their longer side
        set xs [lmap point $sinks {lindex $point 0}]
        set ys [lmap point $sinks {lindex $point 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sorted] / 2}]
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            if {[llength $group] < 2} {
                continue
            }
            set x 0
            set y 0
            foreach point $group {
                incr x [lindex $point 0]
                incr y [lindex $point 1]
            }
            while {[$block findNet "clk_span_$buffers"] ne "NULL"} {
                incr buffers
            }
            set name "clk_span_$buffers"
            set buffer [odb::dbInst_create $block $master ${name}_buf]
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            foreach point $group {
                set term [lindex $point 2]
                $term disconnect
                $term connect $output
            }
            lappend queue $output
            incr buffers
        }
        incr split
    }
    utl::info FLW 69 "Clock span: $split nets over $limit_um um cut, $buffers buffers."
}
clock_span 60
detailed_placement
estimate_parasitics -placement

# Repair the clock slew
# On placement estimates the built tree left 59 clock nets over 55 ps of slew at the slow corner
# (run 6, up to 170 ps on upper nets of the register tree that the builder laid out from the west
# port). The driver of each net over the limit becomes the largest buffer or clock gate, and the
# register nets still over it are cut into groups behind buffers of their own.
proc clock_slew_repair {limit} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set swapped 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[$term isInputSignal]} {
                set slew [get_property [rebalance::pin_of $term] slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst <= $limit || $driver eq ""} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set larger BUFx24_ASAP7_75t_L
        } elseif {[string match ICG* $master]} {
            set larger ICGx5_ASAP7_75t_L
        } else {
            continue
        }
        if {$master ne $larger} {
            $driver swapMaster [[ord::get_db] findMaster $larger]
            incr swapped
        }
    }
    estimate_parasitics -placement
    set split [split_clock_nets $limit 8 BUFx12f_ASAP7_75t_L]
    estimate_parasitics -placement
    utl::info FLW 65 "Clock slew: $swapped drivers upsized, $split split buffers for nets over $limit ps."
}
clock_slew_repair 50

# Balance the clock gates' branches
# The builder balances each gate's own branch but not the gates against each other. On placement
# estimates the gates' register groups came out with means from 620 to 811 ps, each group within
# about 10 ps (run 6), and the hold repair and the global-route spread follow from it. Each early
# branch gets the delay that it needs in front of its gate's clock pin, so that the gate stays as
# early as its registers. The free registers, the tiles (one tile insertion ahead) and the SRAMs
# (75 ps ahead) are delayed to the same target, the 95th percentile of the register arrivals.
# The first round puts each gate's delay in front of its clock pin. The later rounds balance the
# registers below the gates too (a few of the builder's gate branches spread over 100 ps), which
# leaves those gates up to that much ahead of their registers, at the cost of their enables' setup.
set rebalance::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set balance_target [rebalance_target 95]
# Start at 25 ps an element until the first round's chains are measured
set balance_step 25.0
for {set round 1} {$round <= 4} {incr round} {
    set rebalance::gates [expr {$round == 1 ? "stop" : "through"}]
    set inserted [rebalance_round $root $balance_target [tile_insertion [lindex $::env(SLOW_BLOCK_LIBS) 0]] 75 10 $balance_step]
    estimate_parasitics -placement
    set measured [rebalance_step]
    if {$measured ne ""} {
        set balance_step $measured
    }
    set arrivals [rebalance::register_arrivals]
    utl::info FLW 66 [format "Balance round %d: %d delay buffers (element %.1f ps); registers %.1f to %.1f ps, tile pins at %.1f ps." \
        $round $inserted $balance_step [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $tile_pins]]
    if {!$inserted} {
        break
    }
}

# Delay the registers that stay early at their own clock pins
# They share a leaf net with later ones, where no delay in front of a clock cell can reach them
# alone.
set early 0
set early_stages 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [rebalance::is_early $inst]} {
        continue
    }
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
    }
    set need [expr {$balance_target - [rebalance::arrival [rebalance::pin_of $term]]}]
    set stages [expr {int(($need - 5.0) / $balance_step)}]
    if {$need > 20 && $stages > 0} {
        rebalance::delay_input $term $stages
        incr early
        incr early_stages $stages
    }
}
estimate_parasitics -placement
set arrivals [rebalance::register_arrivals]
set count [llength $arrivals]
utl::info FLW 67 [format "Delayed %d early registers by %d stages; registers %.1f to %.1f ps (5%% at %.1f, 95%% at %.1f)." \
    $early $early_stages [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count * 19 / 20}]]]

# Clock the spine's reset register early
# The spine's reset register drives the synchronous resets and the clock gates' enables of the
# whole spine (each gate opens while the reset is low), about 14,000 pins through some 740 ps of
# buffers and wire. Clocked with the other registers it has no time left. On the global routes of
# run 8 it was clocked at 994.5 ps, in the late subtree, and its paths to the sequencer's and
# command unit's gates, clocked at about 551 ps, missed setup by 346 ps (run record "Engine run 8:
# clock lines for far sinks"). Its own input is the reset port register, one short path. So it is
# clocked early on purpose (useful skew). It moves onto the register tree's net nearest to it whose
# driver's output arrives about the lead below ahead of the balance target, and the balance leaves
# it alone (rebalance::early_registers). Its paths to the registers it resets lose that lead from
# their hold slack, which the hold repair below restores where the reset's buffer tree is short.
set early_lead 200.0
early_clock $spine_clock $balance_target $early_lead 25.0
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[rebalance::is_early $inst]} {
        utl::info FLW 102 [format "Early clock: %s clocked at %.1f ps, target %.1f ps." [$inst getName] \
            [rebalance::arrival [rebalance::pin_of [$inst findITerm CLK]]] $balance_target]
    }
}

# Keep the tree before repair, for analysis
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Re-read the port budgets after the tree, then repair
# This follows flow/scripts/post_cts.tcl, with room for more hold buffers than the default 20% of
# the instances, because the engine's 1,548 SRAM inputs and its tile interfaces need more than a
# tile.
# Hold is repaired at the flow's margin. At 30 ps the repair of run 6 found 18,945 endpoints, and
# 12,474 of them were scan links between flops of one gate with 8 to 30 ps of slack. Reaching the
# cap of 40% buffers ends the repair, not the step.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
if {[catch {repair_timing_helper -max_buffer_percent 40} message]} {
    utl::warn FLW 123 "Repair after the tree stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
