# Engine clock tree balanced on global-route parasitics

# Keep the balance's settings
namespace eval rebalance {
    variable delay_master ""
    variable step 0.0
    variable count 0
    variable gates through
    variable chain_count 0
    # The balance leaves the registers clocked early on purpose (early_clock in post_cts.tcl)
    # alone, and they count in no target.
    variable early_registers {u_reset.spine_rst_n*}
}

# Tell whether a register is clocked early on purpose
proc rebalance::is_early {inst} {
    variable early_registers
    foreach pattern $early_registers {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Read the tile's insertion delay at the slow corner from its timing view
# The view gives the shortest and the longest path from the clock pin to a register, and the
# spine's registers aim at the middle of the two.
proc tile_insertion {library} {
    set text [read [set file [open $library]]]
    close $file
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
            utl::error FLW 54 "No $kind rise in $library"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Return a pin's arrival at the slow corner in ps
proc rebalance::arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# List the clock sinks below a net, each as an iterm with its target
proc rebalance::sinks {net targets} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$term getMTerm] getName]
        if {[string match SDFH* $master] && $pin_name eq "CLK"} {
            if {[is_early $inst]} {
                continue
            }
            lappend found [list $term [dict get $targets flop]]
        } elseif {$master eq "slic_tile" && $pin_name eq "clk"} {
            lappend found [list $term [dict get $targets tile]]
        } elseif {[string match fakeram* $master] && $pin_name eq "clk"} {
            lappend found [list $term [dict get $targets sram]]
        }
    }
    return $found
}

# Find the clock cells that a net drives (buffers, inverters and clock gates through CLK)
proc rebalance::children {net} {
    set cells {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$term getMTerm] getName] eq "CLK")} {
            lappend cells $term
        }
    }
    return $cells
}

# Find the net that a cell drives
proc rebalance::output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return "NULL"
}

# Find the timing pin of a database pin
proc rebalance::pin_of {term} {
    return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

# Find a subtree's slack, the least target minus arrival over its sinks in ps
# A subtree without sinks gives 1e9.
proc rebalance::need {net targets memo_name} {
    upvar 1 $memo_name memo
    set key [$net getName]
    if {[dict exists $memo $key]} {
        return [dict get $memo $key]
    }
    set least 1e9
    foreach entry [sinks $net $targets] {
        lassign $entry term target
        set least [expr {min($least, $target - [arrival [pin_of $term]])}]
    }
    foreach term [children $net] {
        set output [output_net [$term getInst]]
        if {$output ne "NULL"} {
            set least [expr {min($least, [need $output $targets memo])}]
        }
    }
    dict set memo $key $least
    return $least
}

# Put a chain of delay buffers in front of an input pin
proc rebalance::delay_input {term stages} {
    variable delay_master
    variable count
    set block [ord::get_db_block]
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    set net [$term getNet]
    $term disconnect
    for {set index 0} {$index < $stages} {incr index} {
        # Number past the chains of an earlier step, because the tree step builds some too
        while {[$block findNet "clk_rebalance_$count"] ne "NULL"} {
            incr count
        }
        set name "clk_rebalance_$count"
        incr count
        set buffer [odb::dbInst_create $block $delay_master ${name}_buf]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x + $index * 300}] $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $term connect $net
}

# Delay each clock cell below a net by what its whole subtree still needs
# The delay that its parents already got is taken off.
proc rebalance::place {net targets memo_name applied tolerance} {
    upvar 1 $memo_name memo
    variable step
    variable gates
    set inserted 0
    foreach term [children $net] {
        set output [output_net [$term getInst]]
        if {$output eq "NULL"} {
            continue
        }
        set own [expr {[need $output $targets memo] - $applied}]
        set stages 0
        # A subtree with no balanced sink (only the early-clocked register) keeps need's sentinel
        if {$own > $tolerance && $own < 1e8} {
            set stages [expr {int(($own - $tolerance / 2.0) / $step)}]
        }
        if {$stages > 0} {
            delay_input $term $stages
            incr inserted $stages
        }
        # With gates set to stop, a clock gate takes the delay of its whole branch in front of its
        # clock pin, and its branch stays as the tree step built it. Delay put below a gate leaves
        # the gate early, and its enable, launched by the later registers, misses setup.
        if {$gates eq "stop" && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            continue
        }
        incr inserted [place $output $targets memo [expr {$applied + $stages * $step}] $tolerance]
    }
    return $inserted
}

# Sort the register arrivals at the slow corner
proc rebalance::register_arrivals {} {
    set values {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![is_early $inst]} {
            set term [$inst findITerm CLK]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                lappend values [arrival [pin_of $term]]
            }
        }
    }
    return [lsort -real $values]
}

# Pick the delay element, and return the target
# The target is a percentile of the register arrivals at the slow corner.
proc rebalance_target {percentile} {
    set block [ord::get_db_block]
    # The delay element is BUFx4. Its delay at the slow corner with another as its load is
    # measured on the first chain that this script builds.
    set rebalance::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set arrivals [rebalance::register_arrivals]
    set target [lindex $arrivals [expr {int([llength $arrivals] * $percentile / 100.0)}]]
    utl::info FLW 90 [format "Registers %.1f to %.1f ps at the slow corner; target %.1f ps (%g%%)." \
        [lindex $arrivals 0] [lindex $arrivals end] $target $percentile]
    return $target
}

# Run one round from the clock port's net down
# tile_insertion is the tile's middle clock path at the slow corner, and sram_lead is how far ahead
# of the registers an SRAM is clocked. The proc returns the number of delay buffers inserted.
# Timing must hold the parasitics of the current routes.
proc rebalance_round {root target tile_insertion sram_lead tolerance step} {
    set rebalance::step $step
    set targets [dict create flop $target tile [expr {$target - $tile_insertion}] sram [expr {$target - $sram_lead}]]
    set memo {}
    set inserted [rebalance::place $root $targets memo 0.0 $tolerance]
    utl::info FLW 91 "Inserted $inserted delay buffers in the clock tree."
    return $inserted
}

# Measure one chain element's delay at the slow corner over the chains built so far
proc rebalance_step {} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clk_rebalance_*_buf [$inst getName]]} {
            continue
        }
        set output [rebalance::output_net $inst]
        foreach term [$output getITerms] {
            if {[$term isInputSignal] && [string match clk_rebalance_*_buf [[$term getInst] getName]]} {
                set sum [expr {$sum + [rebalance::arrival [rebalance::pin_of $term]] - \
                    [rebalance::arrival [get_pins [$inst getName]/A]]}]
                incr count
            }
        }
        if {$count >= 50} {
            break
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Center of an instance pin
# Chains start at the pin, not at the instance's origin, which for an SRAM or a tile lies up to
# a macro's width from its pins.
proc pin_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain hold in one pass
# Each endpoint that misses hold by more than -margin gets a chain of buffers in front of it, as
# long as its setup slack leaves room for the chain at the slow corner. The chain's length comes
# from the element's delay at the fast corner (fast_step, ps) and its cost in setup from the slow
# one (slow_step). Timing is not updated between endpoints, so that a thousand endpoints cost one
# incremental route instead of the resizer's move-by-move repair. The proc returns the number of
# chains, of buffers and of endpoints skipped.
proc hold_chains {margin fast_step slow_step master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin]
    set plans {}
    foreach path_end $ends {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
            continue
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        lappend plans [list $inst_name $pin_name $slack $pin]
    }
    set chains 0
    set buffers 0
    set skipped 0
    foreach plan $plans {
        lassign $plan inst_name pin_name slack pin
        set stages [expr {int(ceil(($margin - $slack) / $fast_step))}]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup > 1e6} {
            set setup 1e6
        }
        # Keep half of the setup slack
        if {$stages * $slow_step > $setup / 2.0} {
            set stages [expr {int(floor($setup / 2.0 / $slow_step))}]
        }
        if {$stages <= 0} {
            if {$skipped < 8} {
                utl::info FLW 93 [format "Hold chain left out at %s: hold %.1f ps, setup %s ps." $inst_name/$pin_name $slack $setup]
            }
            incr skipped
            continue
        }
        # The database escapes the brackets that timing names hold
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            incr skipped
            continue
        }
        set term [$inst findITerm $pin_name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            incr skipped
            continue
        }
        set net [$term getNet]
        lassign [pin_center $term] x y
        $term disconnect

        # Number the chains past every chain already in the database, from this call or an earlier
        # one
        while {[$block findInst "hold_chain_${rebalance::chain_count}_0"] ne "NULL"} {
            incr rebalance::chain_count
        }
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer [odb::dbInst_create $block $master "hold_chain_${rebalance::chain_count}_$stage"]
            # A net may not share its cell's name, because the Verilog and SPEF writers then clash
            set output [odb::dbNet_create $block "hold_chain_${rebalance::chain_count}_${stage}_net"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $output
        }
        $term connect $net
        incr chains
        incr buffers $stages
        incr rebalance::chain_count
    }
    utl::info FLW 92 "Hold chains: $chains endpoints, $buffers buffers; $skipped endpoints left for lack of setup slack."
    return [list $chains $buffers $skipped]
}

# Delay the short branch of the endpoints that a chain in front of them would break for setup
# The update unit's divider registers miss hold at the fast corner by up to 32.9 ps through two
# gates from the staging registers, while the long subtract path into the same pins leaves them
# only 23 to 36 ps of setup at the slow corner, so hold_chains leaves them out (release run's
# routed database). A chain at an input pin further back on the short path, whose worst setup
# path has room for it, delays that path alone.
proc hold_branches {margin fast_step slow_step master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin]
    # Collect each endpoint's input pins on its hold path before any edit, from the endpoint back
    # to the launching clock pin
    set plans {}
    foreach path_end $ends {
        set pins {}
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {[string match */CLK $name] || [string first / $name] < 0} {
                break
            }
            # Stop at the launching register, SRAM, tile or clock gate, or the walk would go on
            # into the clock tree
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set direction [get_property $pin direction]
            if {$direction eq "output"
                && [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram|slic_tile)} $cell]} {
                break
            }
            if {$direction eq "input"} {
                lappend pins $pin
            }
        }
        lappend plans [list [$path_end pin] $pins]
    }
    set fixed 0
    set buffers 0
    set left 0
    foreach plan $plans {
        lassign $plan end_pin pins
        set slack [get_property $end_pin slack_min]
        if {$slack eq "" || $slack >= $margin} {
            continue
        }
        set stages [expr {int(ceil(($margin - $slack) / $fast_step))}]
        set chosen ""
        foreach pin $pins {
            set setup [get_property $pin slack_max]
            if {$setup eq "" || $setup > 1e6} {
                set setup 1e6
            }
            # Keep half of the setup slack through the pin, as hold_chains does
            if {$stages * $slow_step <= $setup / 2.0} {
                set chosen $pin
                break
            }
        }
        if {$chosen eq ""} {
            if {$left < 8} {
                utl::info FLW 105 [format "No branch with setup room for %d buffers before %s (hold %.1f ps)." \
                    $stages [get_full_name $end_pin] $slack]
            }
            incr left
            continue
        }
        set name [get_full_name $chosen]
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL" || [$inst isFixed]} {
            incr left
            continue
        }
        set term [$inst findITerm $pin_name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            incr left
            continue
        }
        set net [$term getNet]
        lassign [pin_center $term] x y
        $term disconnect
        set index 0
        while {[$block findInst "hold_branch_${index}_0"] ne "NULL"} {
            incr index
        }
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer [odb::dbInst_create $block $master "hold_branch_${index}_$stage"]
            set output [odb::dbNet_create $block "hold_branch_${index}_${stage}_net"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $output
        }
        $term connect $net
        incr fixed
        incr buffers $stages
    }
    utl::info FLW 106 "Hold branches: $fixed endpoints, $buffers buffers; $left endpoints left."
    return [list $fixed $buffers $left]
}

# Split the clock nets whose registers see too much slew
# The tree builder ends some gated branches on one buffer that drives registers spread over 70 um
# or more. Their clock pins saw up to 176 ps of slew at the typical corner, against a limit of
# 60 ps (run record "Engine rebuilt from an empty build folder, and its whole sign-off run"). The
# registers of each such net are cut into groups along x, each behind a buffer of its own at the
# group's center. The proc runs between global_route -start_incremental and -end_incremental,
# ahead of the rebalance, which balances the new level.
proc split_clock_nets {limit group_size master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set sinks {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            lappend sinks $term
            if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
                set slew [get_property [rebalance::pin_of $term] slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst > $limit && [llength $sinks] > 1} {
            lappend found [list $net $sinks $worst]
        }
    }
    set count 0
    set split_index 0
    foreach entry $found {
        lassign $entry net sinks worst
        set groups [expr {max(2, int(ceil([llength $sinks] / double($group_size))))}]
        set keyed [lmap term $sinks {list [lindex [[$term getInst] getLocation] 0] $term}]
        set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
        set total [llength $sorted]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $sorted [expr {$group * $total / $groups}] [expr {($group + 1) * $total / $groups - 1}]]
            set x 0
            set y 0
            foreach term $members {
                lassign [[$term getInst] getLocation] member_x member_y
                incr x $member_x
                incr y $member_y
            }
            # Number past the splits of an earlier step, because the tree step splits some nets too
            while {[$block findNet "clk_split_$split_index"] ne "NULL"} {
                incr split_index
            }
            set name "clk_split_$split_index"
            set buffer [odb::dbInst_create $block $master ${name}_buf]
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach term $members {
                $term disconnect
                $term connect $output
            }
            $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
        utl::info FLW 86 [format "Split clock net %s (%d sinks, %.1f ps of slew) into %d groups." \
            [$net getName] $total $worst $groups]
    }
    return $count
}

# Run the whole rebalance as the global-route step does
# The tree step balances the engine's clock on placement estimates. On the global routes of the
# same tree the spine's registers spread from 609 to 897 ps at the fast corner (run record "Engine
# clock balanced on its global routes (probe)"). The ungated registers behind the builder's chain
# of delay buffers, which is mostly cell delay, arrive about 150 ps before the gated branches,
# whose wires grew. The east tile columns' pins arrive about 65 ps after the west ones.
# The early branches are delayed from the top of the tree down. Each register group (the registers
# on one leaf net) aims at the target, a high percentile of all register arrivals at the slow
# corner. Each tile clock pin aims one tile insertion delay (the tile view's middle clock path)
# ahead of the target, and each SRAM its lead (75 ps, as the tree step aims). At each clock cell
# from the root down, the delay that every sink below it still needs is put in front of that
# cell's input as a chain of delay buffers, so a whole early subtree costs one chain.
# The proc runs rounds of rebalance_round, each routed incrementally and measured again, then one
# pass of hold chains. It needs global-route parasitics on entry and leaves them estimated again
# on exit.
proc rebalance_clock {rounds percentile tile_insertion sram_lead hold_margin hold_fast hold_slow hold_cell {gates through}} {
    set rebalance::gates $gates
    # Build the timing graph first, because pin arrivals read before it crash the timer
    utl::info FLW 98 [format "Before the rebalance: setup %.1f ps, hold %.1f ps." \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set target [rebalance_target $percentile]
    set root [[ord::get_db_block] findNet clk]
    # Start at 20 ps an element until the first round's chains are measured
    set step 20.0
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        global_route -start_incremental
        set inserted [rebalance_round $root $target $tile_insertion $sram_lead 20 $step]
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        set measured [rebalance_step]
        if {$measured ne ""} {
            set step $measured
        }
        incr total $inserted
        utl::info FLW 96 [format "Rebalance round %d: %d delay buffers, element %.1f ps; setup %.1f ps, hold %.1f ps." \
            $round $inserted $step [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        if {!$inserted} {
            break
        }
    }
    global_route -start_incremental
    hold_chains $hold_margin $hold_fast $hold_slow $hold_cell
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    utl::info FLW 97 [format "Rebalance: %d delay buffers; after hold chains setup %.1f ps, hold %.1f ps." \
        $total [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# List the register tree's nets below a root, through buffers only (no gate, no tile trunk)
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^clk_(tiles|trunk|column)} [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}

# Hang each early register on the nearest tree net whose driver is about the lead ahead
# The early registers are those of rebalance::early_registers, and the lead is counted back from
# the target (post_cts.tcl, "Clock the spine's reset register early").
proc early_clock {root target lead window} {
    set block [ord::get_db_block]
    set aim [expr {$target - $lead}]
    set candidates {}
    foreach net [tree_nets $root] {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set arrival [rebalance::arrival [rebalance::pin_of $term]]
                if {$arrival ne "" && abs($arrival + 10.0 - $aim) <= $window} {
                    lappend candidates [list $net [$term getInst] $arrival]
                }
            }
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![rebalance::is_early $inst]} {
            continue
        }
        if {![llength $candidates]} {
            utl::error FLW 101 [format "No clock net within %.0f ps of %.1f ps for %s" $window $aim [$inst getName]]
        }
        lassign [$inst getLocation] x y
        set best {}
        set best_distance 1e18
        foreach entry $candidates {
            lassign [[lindex $entry 1] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $entry
                set best_distance $distance
            }
        }
        lassign $best net driver arrival
        set term [$inst findITerm CLK]
        $term disconnect
        $term connect $net
        # Farther than 20 um from the net's driver, the register moves beside it, so that the net's
        # wire and its other sinks stay as they are. Detailed placement legalizes it.
        if {$best_distance > [ord::microns_to_dbu 20]} {
            lassign [$driver getLocation] driver_x driver_y
            $inst setLocation $driver_x [expr {$driver_y + [ord::microns_to_dbu 2.16]}]
            $inst setPlacementStatus PLACED
        }
        incr moved
        utl::info FLW 100 [format "Early clock: %s on %s (driver at %.1f ps, %.1f um away)." \
            [$inst getName] [$net getName] $arrival [ord::dbu_to_microns $best_distance]]
    }
    return $moved
}

# Remove the tree builder's dummy loads
# The builder hangs inverters with no load (clkload*) on its nets to even out their delays. On the
# second release run's routed engine 917 of them stood on the clock, and the span and reach splits
# below counted them as sinks: a group of the run-gated reader branch held one at x 161 um and the
# inlet's port register at x 71 um, so its buffer stood at x 126 um, and the register's clock ran
# from x 71 to 126 and back, 123.5 ps after the mean of the port registers at the slow corner. The
# balance below evens the branches out with delay buffers of its own, and the loads only cost
# clock power. The proc returns the number of cells removed.
proc remove_dummy_loads {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkload* [$inst getName]]} {
            continue
        }
        set loaded 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                foreach other [[$term getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        set loaded 1
                    }
                }
            }
        }
        if {$loaded} {
            continue
        }
        set outputs {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend outputs [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
    }
    utl::info FLW 129 "Removed $removed dummy loads of the clock tree."
    return $removed
}

# Put each group buffer of the span and slew splits at the center of its sinks again
# A split buffer stands at the center of the sinks that it was given. Once the dummy loads are gone,
# or detailed placement has moved it, it can stand far from them. The proc returns the number of
# buffers moved.
proc recenter_clock_groups {tolerance_um} {
    set block [ord::get_db_block]
    set tolerance [ord::microns_to_dbu $tolerance_um]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^clk_(span|split)_[0-9]+_buf$} [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                set box [$term getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {!$count} {
            continue
        }
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        lassign [$inst getLocation] at_x at_y
        if {abs($at_x - $x) + abs($at_y - $y) > $tolerance} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    utl::info FLW 130 "Moved $moved split buffers to the center of their sinks."
    return $moved
}
