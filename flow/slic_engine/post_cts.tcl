# Engine clock tree completion

# Find the leaves of the tree that a clock net became
# The tree builder keeps the net's name at the root and drives the registers from buffered
# nets below it. A leaf net is one that drives scan flops.
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set flops 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                incr flops
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                # The tree's dummy loads drive nothing
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each SRAM on the nearest leaf of its own clock's tree
# Each SRAM goes back to the clock net it had before the tree, at the leaf nearest its clock pin,
# so it is clocked with the registers around it. A clock with no other load keeps its net.
set block [ord::get_db_block]
foreach entry $::sram_clocks {
    lassign $entry name root_name
    set sram [$block findInst $name]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        utl::error FLW 51 "The clock net $root_name of $name is gone after the tree"
    }
    set pin [[$sram findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best $root
    set best_distance -1
    foreach leaf [tree_leaves $root] {
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} {
                lassign [[$term getInst] getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    [$sram findITerm clk] connect $best
    utl::info FLW 52 "$name clocked from [$best getName] (tree of $root_name), [ord::dbu_to_microns [expr {max($best_distance, 0)}]] um away."
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
