# Engine clock tree completion

# Hang each SRAM on the nearest leaf of the register tree
# A leaf net is one whose clock buffer drives scan flops, so the SRAM is clocked with its
# neighbouring registers.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach term [$net getITerms] {
        if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
            lappend leaves [list [$inst getLocation] $net]
            break
        }
    }
}
if {![llength $leaves]} {
    utl::error FLW 51 "No leaf of the register tree found"
}
foreach name $::sram_clocks {
    set sram [$block findInst $name]
    set pin [[$sram findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf location net
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$sram findITerm clk] connect $best
    utl::info FLW 52 "$name clocked from [$best getName], [ord::dbu_to_microns $best_distance] um away."
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
