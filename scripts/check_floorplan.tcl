# Floorplan check

# Read the database
set source $::env(CHECK_DB)
puts "floorplan: reading $source"
if {[file extension $source] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
        read_lef $lef
    }
    read_def $source
} else {
    read_db $source
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set design [$block getName]
puts "floorplan: $design, die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"

# Print one check's verdict and count the failures
set failures 0
proc verdict {name passed detail} {
    global failures
    puts "floorplan: $name [expr {$passed ? "PASS" : "FAIL"}] ($detail)"
    if {!$passed} {
        incr failures
    }
}

# Measure shapes and layers
proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc overlaps {first second} {
    return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                  && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Find the scan inputs that a link reaches through buffers and inverters
# Repair can buffer a flop's output for its other loads, and each link is therefore searched through
# the whole buffer tree of the net.
proc chain_loads {net output} {
    set inputs {}
    set reached_output 0
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[$term getName] eq $output} {
                set reached_output 1
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return [list $inputs $reached_output]
}

# Trace one scan chain from its input port through buffers, inverters and scan flops
# A link must reach exactly one scan input, or the end port. The trace returns the flops in chain
# order, or the reason it stopped.
proc trace_chain {block input output} {
    set net [[$block findBTerm $input] getNet]
    set flops {}
    set seen {}
    while {1} {
        lassign [chain_loads $net $output] inputs reached_output
        if {[llength $inputs] == 0 && $reached_output} {
            return [list ok $flops]
        }
        if {[llength $inputs] != 1 || $reached_output} {
            return [list stopped "$input forks or ends open after [llength $flops] flops ([llength $inputs] scan inputs reached)"]
        }
        set flop [lindex $inputs 0]
        if {[dict exists $seen [$flop getName]]} {
            return [list stopped "$input loops after [llength $flops] flops"]
        }
        dict set seen [$flop getName] 1
        lappend flops [$flop getName]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list stopped "$input ends open at [$flop getName]"]
        }
    }
}

# Check the routing layers
# Signal routing stops at MAX_ROUTING_LAYER. No pin may lie above it, only supply wires.
set limits {slic_tile M6 slic_engine M7}
set limit [dict get $limits $design]
set setting $::env(MAX_ROUTING_LAYER)
verdict routing_layer_setting [expr {$setting eq $limit}] "MAX_ROUTING_LAYER $setting, limit $limit"

# Check the signal pins
set high {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > [layer_number $limit]} {
                lappend high [$term getName]
            }
        }
    }
}
verdict pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $limit [lrange $high 0 4]"

# Check the supply wires
set supply_limit [dict get {slic_tile M6 slic_engine M9} $design]
set high {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {[$layer getRoutingLevel] > [layer_number $supply_limit]} {
                dict set high [$net getName] [$layer getName]
            }
        }
    }
}
verdict supply_layers [expr {[dict size $high] == 0}] "supply wires above $supply_limit: [dict keys $high]"

# Trace the scan chains
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    puts "floorplan: scan_chains NOT JUDGED (no scan flops in this database yet)"
} else {
    set chained 0
    set chains [expr {$design eq "slic_tile" ? 4 : 8}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [trace_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]"] status result
        if {$status eq "ok"} {
            incr chained [llength $result]
            puts "floorplan:   chain $chain: [llength $result] flops"
        } else {
            verdict scan_chain_$chain 0 $result
        }
    }
    verdict scan_chains [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on $chains chains"
}

if {$design eq "slic_tile"} {
    # Check the utilization
    # The outline comes from the synthesized cell area at 58%, and placement adds buffers and resizing.
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master isFiller]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    verdict utilization [expr {abs($utilization - 58.0) <= 6.0}] \
        "[format %.1f $utilization]% of the core, target 58% within 6"

    # Check the outline
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict aspect [expr {$ratio >= 1.8 && $ratio <= 2.2}] "[format %.2f $ratio]:1, target about 2:1"

    # Check the pins on the south edge, by interface from west to east
    set off {}
    set spans {}
    set supply {}
    foreach term [$block getBTerms] {
        set pins [$term getBPins]
        if {[$term getSigType] in {POWER GROUND}} {
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    dict set supply [$term getName] [[$box getTechLayer] getName] 1
                }
            }
            continue
        }
        if {![llength $pins]} {
            lappend off "[$term getName] (unplaced)"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        if {[$box yMin] != [$die yMin] || [$box yMax] - [$box yMin] > [$die dy] / 4} {
            lappend off [$term getName]
        }
        set prefix [$term getName]
        if {$prefix ni {clk rst_n}} {
            regexp {^([a-z]+_)} [$term getName] -> prefix
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $spans $prefix]} {
            lassign [dict get $spans $prefix] low top
            dict set spans $prefix [list [expr {min($low, $x)}] [expr {max($top, $x)}]]
        } else {
            dict set spans $prefix [list $x $x]
        }
    }
    verdict pins_south [expr {[llength $off] == 0}] \
        "[llength $off] signal pins off the south edge [lrange $off 0 5]"

    # Check the supply pins
    set layers {}
    foreach name {VDD VSS} {
        lappend layers "$name [expr {[dict exists $supply $name] ? [dict keys [dict get $supply $name]] : "none"}]"
    }
    verdict supply_pins [expr {[join $layers] eq "VDD M6 VSS M6"}] "supply pins on [join $layers {, }], expected M6 straps"

    # Check the interface order
    set order {ctl_ pix_ ctr_ flush_ res_ scan_}
    set misordered {}
    foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
        if {![dict exists $spans $west] || ![dict exists $spans $east]
            || [lindex [dict get $spans $west] 1] >= [lindex [dict get $spans $east] 0]} {
            lappend misordered "$west/$east"
        }
    }
    verdict pin_order [expr {[llength $misordered] == 0}] "interfaces west to east: $order [join $misordered]"

    # Check clk and rst_n near the middle
    set center [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set far {}
    foreach name {clk rst_n} {
        if {![dict exists $spans $name] || abs([lindex [dict get $spans $name] 0] - $center) > 0.1 * [$die dx]} {
            lappend far $name
        }
    }
    verdict clock_reset_pins [expr {[llength $far] == 0}] "clk and rst_n within 10% of the middle [join $far]"
}

if {$design eq "slic_engine"} {
    # Check the outline
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict aspect [expr {$ratio >= 1.8 && $ratio <= 2.2}] "[format %.2f $ratio]:1, target 2:1"

    # Check the tiles in two rows facing the spine
    # Tiles 0 to 3 are the north row in R0 and tiles 4 to 7 the south row in MX, west to east.
    # Each tile's pin edge then faces the spine.
    set tiles {}
    set srams {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "slic_tile"} {
            if {![regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> index]} {
                verdict tile_names 0 "no tile index in [$inst getName]"
                continue
            }
            dict set tiles $index $inst
        }
        if {[string match fakeram_* $master]} {
            lappend srams $inst
        }
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    verdict tile_count [expr {[dict size $tiles] == 8}] "[dict size $tiles] tiles"
    set problems {}
    foreach row {{0 1 2 3} {4 5 6 7}} orient {R0 MX} {
        set previous ""
        foreach index $row {
            if {![dict exists $tiles $index]} {
                continue
            }
            set tile [dict get $tiles $index]
            set box [$tile getBBox]
            if {[$tile getOrient] ne $orient} {
                lappend problems "tile $index is [$tile getOrient], not $orient"
            }
            if {$previous ne ""} {
                set last [$previous getBBox]
                set channel [expr {[$box xMin] - [$last xMax]}]
                if {[$box yMin] != [$last yMin]} {
                    lappend problems "tile $index is not in line with the tile west of it"
                }
                if {$channel < 0 || $channel > [ord::microns_to_dbu 10.0]} {
                    lappend problems "channel of [microns $channel] um west of tile $index"
                }
            }
            set previous $tile
        }
    }
    if {[dict exists $tiles 0] && [dict exists $tiles 4]} {
        if {[[[dict get $tiles 0] getBBox] yMin] <= [[[dict get $tiles 4] getBBox] yMax]} {
            lappend problems "the R0 row is not north of the MX row"
        }
    }
    verdict tile_rows [expr {[llength $problems] == 0}] "[join $problems {; }]"

    # Check that the macros are placed, inside the die and apart
    set problems {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {![$macro isPlaced]} {
            lappend problems "[$macro getName] is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend problems "[$macro getName] leaves the die"
        }
        foreach other $macros {
            if {[$other getId] > [$macro getId] && [overlaps $box [$other getBBox]]} {
                lappend problems "[$macro getName] overlaps [$other getName]"
            }
        }
    }
    verdict macros [expr {[llength $problems] == 0}] "[llength $macros] macros; [join [lrange $problems 0 5] {; }]"

    # Check the SRAMs upright in the spine
    # The fakeram pins are on the west edge in R0 and on the east edge in MY.
    set problems {}
    set south [expr {[dict exists $tiles 4] ? [[[dict get $tiles 4] getBBox] yMax] : [$die yMin]}]
    set north [expr {[dict exists $tiles 0] ? [[[dict get $tiles 0] getBBox] yMin] : [$die yMax]}]
    set columns {}
    foreach sram $srams {
        set box [$sram getBBox]
        if {[$sram getOrient] ni {R0 MY}} {
            lappend problems "[$sram getName] is [$sram getOrient]"
        }
        if {[$box yMin] < $south || [$box yMax] > $north} {
            lappend problems "[$sram getName] is outside the spine"
        }
        if {[[$sram getMaster] getName] eq "fakeram_256x64"} {
            dict lappend columns [$box xMin] [$sram getName]
        }
    }
    dict for {x names} $columns {
        if {[llength $names] != 2} {
            lappend problems "[llength $names] fakeram_256x64 in the column at [microns $x] um"
        }
    }
    verdict srams [expr {[llength $srams] == 14 && [llength $problems] == 0}] \
        "[llength $srams] SRAMs; [join [lrange $problems 0 5] {; }]"

    # Collect the blockages and supply shapes on M7
    # The SoC reserves every third M7 track over the whole outline. Each must be blocked from die
    # edge to die edge, and no supply shape of the engine may touch it.
    set layer [$tech findLayer M7]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set every $::env(M7_RESERVED_EVERY)
    set first $::env(M7_RESERVED_FIRST)
    set half [expr {[$layer getWidth] / 2}]
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend blocked [list [$box xMin] [$box xMax]]
        }
    }
    set blocked [lsort -integer -index 0 $blocked]
    set supply {}
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] eq $layer} {
                    lappend supply [list [$box xMin] [$box xMax]]
                }
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set origin [lindex [$box getViaXY] 0]
                    foreach shape [$via getBoxes] {
                        if {[$shape getTechLayer] eq $layer} {
                            lappend supply [list [expr {$origin + [$shape xMin]}] [expr {$origin + [$shape xMax]}]]
                        }
                    }
                }
            }
        }
    }
    set supply [lsort -integer -index 0 $supply]

    # Sweep the reserved tracks west to east against both sorted span lists
    set open 0
    set touched 0
    set reserved 0
    set next_block 0
    set next_supply 0
    set reach 0
    for {set index $first} {$index < [llength $tracks]} {incr index $every} {
        set x [lindex $tracks $index]
        incr reserved
        set covered 0
        while {$next_block < [llength $blocked] && [lindex $blocked $next_block 1] < $x + $half} {
            incr next_block
        }
        if {$next_block < [llength $blocked] && [lindex $blocked $next_block 0] <= $x - $half} {
            set covered 1
        }
        if {!$covered} {
            incr open
        }
        while {$next_supply < [llength $supply] && [lindex $supply $next_supply 0] < $x + $half} {
            set reach [expr {max($reach, [lindex $supply $next_supply 1])}]
            incr next_supply
        }
        if {$reach > $x - $half} {
            if {$touched < 5} {
                puts "floorplan:   supply shape on the reserved M7 track at [microns $x] um"
            }
            incr touched
        }
    }
    verdict m7_reserved_blocked [expr {$reserved > 0 && $open == 0}] "$open of $reserved reserved tracks unblocked"
    verdict m7_reserved_free_of_supply [expr {$touched == 0}] "$touched reserved tracks under supply shapes"
}

# Judge the floorplan
if {$failures} {
    puts "floorplan: $failures checks failed"
    exit 1
}
puts "floorplan: every check passed"
