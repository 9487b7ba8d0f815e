# Flat timing

# Print progress with the elapsed time
set started [clock seconds]
proc say {text} {
    puts "flat_timing: $::env(TIMING_TAG): [expr {[clock seconds] - $::started}] s: $text"
}

# Write a netlist and estimated parasitics from a placed database
# This step runs in openroad, and the timing below runs in sta.
if {$::env(TIMING_STEP) eq "estimate"} {
    source $::env(TIMING_PLATFORM_TCL)
    foreach library $::env(TIMING_LIBS) {
        read_liberty $library
    }
    read_db $::env(TIMING_DB)
    source $::env(TIMING_SET_RC_TCL)
    estimate_parasitics -placement -spef_file $::env(TIMING_SPEF)

    # Leave out the physical-only cells, which have no Liberty view
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(TIMING_VERILOG)
    say "wrote $::env(TIMING_VERILOG) and $::env(TIMING_SPEF)"
    exit 0
}

# Record each figure as a name and a value
set results [open $::env(TIMING_RESULT) w]
proc record {name value} {
    global results
    puts $results "$name $value"
    flush $results
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Read one corner
# Load one corner only, because with several the generated views and latencies mix corners. The kit's
# libraries carry timing groups on output ports, which sta warns about by the hundred.
suppress_msg 1212
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}

# Link the netlist
# Flat, the tile's netlist stands in for every instance of slic_tile, so its Liberty view must not be read.
read_verilog $::env(TIMING_TILE_VERILOG)
if {$::env(TIMING_VIEW) eq "flat"} {
    read_verilog $::env(TIMING_ENGINE_VERILOG)
    set top slic_engine
} else {
    set top slic_tile
}
if {![link_design -no_black_boxes $top]} {
    say "link of $top failed"
    record status link_failed
    exit 1
}
say "linked $top"

# Read the parasitics
# Read the top level first, because a block's SPEF read under -path joins its port nets to the networks already read.
set tiles {}
if {$::env(TIMING_VIEW) eq "flat"} {
    read_spef $::env(TIMING_ENGINE_SPEF)
    foreach tile [lsort -dictionary [lmap cell [get_cells -filter "ref_name == slic_tile" *] {get_full_name $cell}]] {
        read_spef -path $tile $::env(TIMING_TILE_SPEF)
        lappend tiles $tile
    }
    say "tile instances [join $tiles { }]"
} else {
    read_spef $::env(TIMING_TILE_SPEF)
}
record tiles [llength $tiles]

# Check the annotation
# A driver without loads has no net in any SPEF (unused SRAM outputs and input ports, the clock tree's
# dummy loads), so it is counted apart and does not fail the check.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $text \
          -> count drivers partial partial_list]} {
    say "report_parasitic_annotation unparsed: [string range $text 0 400]"
    record status annotation_unparsed
    exit 1
}

# Count the leaf and port loads of a driver
proc loaded {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
        set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set pins [$net connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

# Count the unannotated drivers that have loads
set unannotated 0
set unloaded 0
foreach name [split [string trim $drivers] \n] {
    set name [string trim $name]
    if {[loaded $name]} {
        incr unannotated
        say "unannotated driver $name"
    } else {
        if {[incr unloaded] <= 3} {
            say "driver without loads $name"
        }
    }
}
if {$partial > 0} {
    say "partially unannotated drivers and their missing loads:\n[join [lrange [split $partial_list \n] 0 19] \n]"
}
say "unannotated drivers $unannotated, partially unannotated $partial, $unloaded drivers without loads"
record unannotated $unannotated
record partially_unannotated $partial

# Read the constraints against the built tree
# With clock_tree_built set, the SDC's port budgets follow the mean clock arrival and every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Widen the uncertainty for the bad case
# 330 ps of setup and 70 ps of hold uncertainty is more than any placed or routed netlist of this design meets.
if {$::env(TIMING_BAD)} {
    set_clock_uncertainty -setup 330 [all_clocks]
    set_clock_uncertainty -hold 70 [all_clocks]
    say "bad case: clock uncertainty 330 ps setup, 70 ps hold"
}

# Report the whole design
foreach {check side} {setup max hold min} {
    record ${check}_wns [ps [sta::worst_slack_cmd $side]]
    record ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
    record ${check}_violations [sta::endpoint_violation_count $side]
}
say "whole design reported"

# Find the worst slack of a list of paths
proc worst {paths} {
    set found ""
    foreach path $paths {
        set slack [$path slack]
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return $found
}

# Report the paths inside the tiles, and those that cross a tile's edge
# Inside means from a tile's register to an endpoint in a tile: alone, that is every path of the
# tile, so the two compare. A crossing path starts or ends in a tile and has its other end in the
# engine; the engine's own sign-off times those through the tile's views.
if {$::env(TIMING_VIEW) eq "flat"} {
    set ends {}
    foreach pin [sta::endpoints] {
        if {[regexp {^([^/]+)/} [get_full_name $pin] -> owner] && $owner in $tiles} {
            lappend ends $pin
        }
    }
    set starts {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^([^/]+)/} [get_full_name $pin] -> owner] && $owner in $tiles} {
            lappend starts $pin
        }
    }
    say "[llength $starts] startpoints and [llength $ends] endpoints inside the tiles"
    foreach {check side} {setup max hold min} {
        say "worst $check path inside the tiles"
        set slack [worst [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 1]]
        if {$slack ne ""} {
            record tile_${check} [ps $slack]
        }
        set slacks {}
        foreach {option pins} [list -to $ends -from $starts] {
            say "worst $check path $option the tiles"
            set path_ends [find_timing_paths $option $pins -path_delay $side -group_path_count 100000 \
                               -endpoint_path_count 1]
            foreach path_end $path_ends {
                set start [get_full_name [get_property $path_end startpoint]]
                set end [get_full_name [get_property $path_end endpoint]]
                set start_in [expr {[regexp {^([^/]+)/} $start -> owner] && $owner in $tiles}]
                set end_in [expr {[regexp {^([^/]+)/} $end -> owner] && $owner in $tiles}]
                if {$start_in != $end_in} {
                    lappend slacks [$path_end slack]
                }
            }
        }
        if {[llength $slacks]} {
            record edge_${check} [ps [tcl::mathfunc::min {*}$slacks]]
        }
    }
} else {
    record tile_setup [ps [sta::worst_slack_cmd max]]
    record tile_hold [ps [sta::worst_slack_cmd min]]
}

# Keep the worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(TIMING_REPORTS)_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(TIMING_REPORTS)_hold.rpt
record status done
close $results
say "done"
exit 0
