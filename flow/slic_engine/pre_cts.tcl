# Engine clock tree preparation

source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# Take the SRAMs and the tiles off the clock
# The stock tree builder puts SRAMs and tiles on one macro tree and balances the spine's registers
# to the tiles' insertion delay through long delay chains: in the engine's first tree the registers
# sat 900 to 1,200 ps after the clock port and 3,944 endpoints missed hold before repair. The
# builder here sees only the spine's registers and clock gates. The tiles get a trunk of their own
# and the SRAMs join the register tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::sram_clocks {}
set ::tile_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram_* $master]} {
        set term [$inst findITerm clk]
        lappend ::sram_clocks [list [$inst getName] [[$term getNet] getName]]
        $term disconnect
    } elseif {$master eq "slic_tile"} {
        set term [$inst findITerm clk]
        lappend ::tile_clocks [list [$inst getName] [[$term getNet] getName]]
        $term disconnect
    }
}
if {[llength $::tile_clocks] != 8 || [llength $::sram_clocks] != 14} {
    utl::error FLW 53 "Expected 8 tile and 14 SRAM clock pins, found [llength $::tile_clocks] and [llength $::sram_clocks]"
}
utl::info FLW 50 "Took [llength $::sram_clocks] SRAM and [llength $::tile_clocks] tile clock pins off the clock net."

# Clone the wide clock gates
# The builder puts a gate at the top of its branch. Under the spine I/O run gate (485 sinks, 64 of
# them gates of their own) the branch took about 640 ps at the slow corner, so the gate's clock
# pin ran that far ahead of the reset register that launches its enable, and the enable missed
# setup by 179 ps after the tree and by 331 ps at global route (runs/engine_grt_4.rst). Each gate
# with more than 32 sinks is split by location into clones of up to 32, each with the same enable
# and test enable, at the centre of its sinks; gates are taken before the gates that drive them.
proc gate_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend sinks $term
            }
        }
    }
    return $sinks
}

proc split_sinks {sinks size} {
    set groups [expr {int(ceil([llength $sinks] / double($size)))}]
    set columns [expr {max(1, int(round(sqrt($groups))))}]
    set keyed [lmap term $sinks {list [lindex [[$term getInst] getLocation] 0] $term}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set parts {}
    set total [llength $sorted]
    for {set column 0} {$column < $columns} {incr column} {
        set strip [lrange $sorted [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
        set rows [expr {int(ceil([llength $strip] / double($size)))}]
        set keyed [lmap term $strip {list [lindex [[$term getInst] getLocation] 1] $term}]
        set strip [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
        set count [llength $strip]
        for {set row 0} {$row < $rows} {incr row} {
            lappend parts [lrange $strip [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
        }
    }
    return $parts
}

proc clone_gate {inst size} {
    set block [ord::get_db_block]
    set sinks [gate_sinks $inst]
    if {[llength $sinks] <= $size} {
        return 0
    }
    set gated [[$inst findITerm GCLK] getNet]
    set clones 0
    foreach part [lrange [split_sinks $sinks $size] 1 end] {
        incr clones
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$clones"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone_$clones"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach term $part {
            lassign [[$term getInst] getLocation] member_x member_y
            incr x $member_x
            incr y $member_y
            $term disconnect
            $term connect $net
        }
        $clone setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
        $clone setPlacementStatus PLACED
    }
    return $clones
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set done {}
set cloned 0
while {[dict size $done] < [llength $gates]} {
    set progress 0
    foreach inst $gates {
        if {[dict exists $done [$inst getName]]} {
            continue
        }
        set ready 1
        foreach term [gate_sinks $inst] {
            set sink [$term getInst]
            if {[string match ICG* [[$sink getMaster] getName]] && ![dict exists $done [$sink getName]]
                && ![string match *_clone_* [$sink getName]]} {
                set ready 0
            }
        }
        if {$ready} {
            incr cloned [clone_gate $inst 32]
            dict set done [$inst getName] 1
            set progress 1
        }
    }
    if {!$progress} {
        utl::error FLW 57 "Clock gates drive each other in a loop"
    }
}
utl::info FLW 58 "Cloned the clock gates over 32 sinks: $cloned clones beside [llength $gates] gates."
