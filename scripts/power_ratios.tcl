# Power by bench window, TT corner

fconfigure stdout -buffering line
set start [clock seconds]

# Print progress with the elapsed time
proc note {message} {
    puts "power_ratios: $message ([expr {[clock seconds] - $::start}] s)"
}

# Stop with a failed verdict
proc fail {message} {
    puts "power_ratios: error, $message"
    puts "ratios: FAIL"
    exit 1
}

# Run a command and return its report
proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$status} { fail "$command: $result" }
    return $text
}

# Read the TT libraries
# Standard cells first, so that the session's units are those of the cells (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        if {[llength $found] != 1} { fail "expected one TT library for $group $vt, found [llength $found]" }
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    if {![file exists $lib_dir/$macro.lib]} { fail "missing $lib_dir/$macro.lib" }
    read_liberty $lib_dir/$macro.lib
}
note "TT libraries read (0.7 V, 25 C)"

# Read and link the netlists
read_verilog $::env(POWER_TILE)
read_verilog $::env(POWER_ENGINE)
if {![link_design -no_black_boxes slic_engine]} { fail "slic_engine does not link" }
set tiles [get_cells u_tile_* -filter "is_hierarchical == 1"]
if {[llength $tiles] != 8} { fail "expected 8 tile instances linked to the tile netlist, found [llength $tiles]" }
set srams [get_cells -hierarchical * -filter "ref_name =~ fakeram_256x*"]
if {[llength $srams] != 14} { fail "expected 14 SRAM macros, found [llength $srams]" }
note "netlists linked, 8 tiles, 14 SRAM macros"

# Read the functional constraints
read_sdc $::env(POWER_SDC)
if {[llength [get_clocks core_clk]] != 1} { fail "no core_clk in $::env(POWER_SDC)" }

# Read the parasitics
# The engine's SPEF stops at the tile pins, so each tile instance takes the tile's own SPEF.
if {$::env(POWER_ENGINE_SPEF) ne ""} {
    if {![read_spef $::env(POWER_ENGINE_SPEF)]} { fail "cannot read $::env(POWER_ENGINE_SPEF)" }
}
if {$::env(POWER_TILE_SPEF) ne ""} {
    for {set tile 0} {$tile < 8} {incr tile} {
        if {![read_spef -path u_tile_$tile $::env(POWER_TILE_SPEF)]} { fail "cannot read $::env(POWER_TILE_SPEF) on u_tile_$tile" }
    }
}
if {$::env(POWER_ENGINE_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    note "parasitics read, clocks propagated"
} elseif {$::env(POWER_TILE_SPEF) ne ""} {
    # Keep the clocks ideal, because a synthesized engine has no clock tree to propagate through.
    puts "power_ratios: tile parasitics only, the engine's wire loads are left out and the clocks are ideal, so the figures are an estimate"
} else {
    puts "power_ratios: no parasitics, wire loads are left out, so the figures are an estimate"
}

# Count the pins that activity can annotate
set pin_count [expr {[llength [get_pins -hierarchical * -filter "is_hierarchical == 0 && direction != internal"]]
                     + [llength [get_ports *]]}]
note "$pin_count cell and port pins"

# Sort the cells by level and group
# OpenSTA gives its groups for the whole design only, so each cell is put in the group that
# report_power would give it: macro, then clock network (every output in the clock fanout), then
# register, then combinational. The split is checked against report_power in every window.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources $source }
}
foreach pin [get_fanout -from $clock_sources -flat] { set clock_pin($pin) 1 }
foreach pin [get_pins -hierarchical * -filter "is_hierarchical == 0 && direction == output"] {
    if {![info exists clock_pin($pin)]} { set drives_data([get_cells -of_objects $pin]) 1 }
}
foreach cell [all_registers -cells] { set register_cell($cell) 1 }
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0 && (is_macro == 1 || is_memory == 1)"] {
    set macro_cell($cell) 1
}

# Give each tile's cells the tile's index
foreach tile $tiles {
    set index [string range [get_full_name $tile] 7 end]
    foreach cell [get_cells [get_full_name $tile]/* -filter "is_hierarchical == 0"] { set level_of($cell) $index }
}

# Count the cells of each level and group
set groups {Sequential Combinational Clock Macro}
set leaves {}
foreach level {0 1 2 3 4 5 6 7 spine} {
    foreach group $groups { set count($level,$group) 0 }
}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
    if {[info exists macro_cell($cell)]} {
        set group Macro
    } elseif {![info exists drives_data($cell)]} {
        set group Clock
    } elseif {[info exists register_cell($cell)]} {
        set group Sequential
    } else {
        set group Combinational
    }
    set level [expr {[info exists level_of($cell)] ? $level_of($cell) : "spine"}]
    lappend leaves $cell $level $group
    incr count($level,$group)
}
array unset clock_pin
array unset drives_data
array unset register_cell
array unset macro_cell
array unset level_of

# Check that every tile has the same cells
foreach level {0 1 2 3 4 5 6 7} {
    foreach group {Sequential Combinational Clock} {
        if {$count($level,$group) != $count(0,$group)} {
            fail "u_tile_$level has $count($level,$group) cells in $group, u_tile_0 $count(0,$group)"
        }
        if {$count($level,$group) == 0} { fail "u_tile_$level has no cells in $group" }
    }
    if {$count($level,Macro) != 0} { fail "u_tile_$level holds $count($level,Macro) macros" }
}
foreach group $groups {
    if {$count(spine,$group) == 0} { fail "the spine has no cells in $group" }
}
note [format "cells by group, one tile %d registers, %d clock, %d combinational, spine %d, %d, %d and %d macros" \
          $count(0,Sequential) $count(0,Clock) $count(0,Combinational) \
          $count(spine,Sequential) $count(spine,Clock) $count(spine,Combinational) $count(spine,Macro)]

# Report each window
set rows {Sequential Combinational Clock Macro Pad Total}
foreach window {full idle half} {
    set saif $::env(POWER_SAIF_[string toupper $window])
    note "$window window, activity from [file tail $saif]"

    # Read the activity
    set text [capture [list read_saif -scope $::env(POWER_SCOPE) $saif]]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated($window)]} { fail "no annotation count from read_saif" }

    # Check the annotation count against the full window
    # A pin that one window leaves out would keep the activity of the window before it.
    if {$annotated($window) != $annotated(full)} {
        fail "$window annotates $annotated($window) pins, the full window $annotated(full)"
    }

    # Count the annotated pins
    set text [capture {report_activity_annotation -report_unannotated}]
    set listing [lindex [split [string map [list "Unannotated pins:" \x01] $text] \x01] 1]
    set missing [llength [split [string trim $listing] \n]]
    if {[string trim $listing] eq ""} { set missing 0 }
    set share [expr {100.0 * ($pin_count - $missing) / $pin_count}]
    puts [format "power_ratios: %s annotated %.2f%% of %d pins (%d unannotated)" $window $share $pin_count $missing]
    if {$missing} {
        puts "power_ratios: first unannotated pins: [lrange [string trim $listing] 0 4]"
    }
    set annotation($window) $share

    # Report power
    set text [capture {report_power -digits 6}]
    puts -nonewline $text
    foreach row $rows {
        set pattern "\\n$row +(\\S+) +(\\S+) +(\\S+) +(\\S+)"
        if {![regexp $pattern $text -> internal switching leakage total] || ![string is double -strict $total]} {
            fail "report_power has no $row line that parses"
        }
        set power($window,$row) [expr {$total * 1e3}]
    }

    # Split the cells from the macros
    set cells [expr {$power($window,Sequential) + $power($window,Combinational) + $power($window,Clock)}]
    set rest [expr {$power($window,Total) - $power($window,Macro) - $power($window,Pad)}]
    if {abs($cells - $rest) > 1e-3 * $power($window,Total)} {
        fail [format "the groups do not add up: %.4f mW of cells against %.4f mW of total less macros" $cells $rest]
    }
    if {$power($window,Macro) <= 0.0} { fail "the Macro group is empty, so the SRAMs are counted as cells" }
    if {$power($window,Pad) != 0.0} { fail "the Pad group is not empty, and pads have no level group" }

    # Split the groups by level
    foreach level {0 1 2 3 4 5 6 7 spine} {
        foreach group $groups { set split($level,$group) 0.0 }
    }
    set scene [sta::parse_scene {}]
    foreach {cell level group} $leaves {
        set result [sta::instance_power $cell $scene]
        set total [lindex $result 3]
        if {[llength $result] != 4 || ![string is double -strict $total]} {
            fail "no power for [get_full_name $cell]"
        }
        set split($level,$group) [expr {$split($level,$group) + $total * 1e3}]
    }
    foreach group $groups {
        set sum 0.0
        foreach level {0 1 2 3 4 5 6 7 spine} { set sum [expr {$sum + $split($level,$group)}] }
        if {abs($sum - $power($window,$group)) > 1e-3 * $power($window,Total)} {
            fail [format "the cells split by level give %.4f mW of %s against %.4f mW in report_power" \
                      $sum $group $power($window,$group)]
        }
        set tiles_sum 0.0
        foreach level {0 1 2 3 4 5 6 7} { set tiles_sum [expr {$tiles_sum + $split($level,$group)}] }
        set by_level($window,tile,$group) [expr {$tiles_sum / 8.0}]
        set by_level($window,tiles,$group) $tiles_sum
        set by_level($window,spine,$group) $split(spine,$group)
        set by_level($window,engine,$group) $sum
    }
    set tile_totals {}
    foreach level {0 1 2 3 4 5 6 7} {
        set tile_total 0.0
        foreach group $groups { set tile_total [expr {$tile_total + $split($level,$group)}] }
        lappend tile_totals $tile_total
    }
    set tile_totals [lsort -real $tile_totals]
    set tile_range($window) [list [lindex $tile_totals 0] [lindex $tile_totals end]]
    foreach level {tile spine} {
        foreach group {Sequential Combinational Clock} {
            if {$by_level($window,$level,$group) <= 0.0} { fail "$window: no $group power in the $level" }
        }
    }
    if {$by_level($window,spine,Macro) <= 0.0} { fail "$window: no SRAM power in the spine" }
    set standard($window) $cells
    puts [format "power_ratios: %s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAM macros %.3f mW" \
              $window $cells $power($window,Sequential) $power($window,Combinational) $power($window,Clock) $power($window,Macro)]
}

# Write the groups by level
set report [open $::env(POWER_GROUPS) w]
puts $report "Power by level and group at TT (mW), from the bench windows"
puts $report "engine netlist $::env(POWER_ENGINE)"
puts $report "tile netlist   $::env(POWER_TILE)"
if {$::env(POWER_ENGINE_SPEF) ne ""} {
    puts $report "parasitics     $::env(POWER_ENGINE_SPEF), $::env(POWER_TILE_SPEF) on u_tile_0..7"
} elseif {$::env(POWER_TILE_SPEF) ne ""} {
    puts $report "parasitics     $::env(POWER_TILE_SPEF) on u_tile_0..7 only, clocks ideal, so every figure is an estimate"
} else {
    puts $report "parasitics     none, clocks ideal, so every figure is an estimate"
}
puts $report "SRAM macros    fakeram typical model, so every figure that includes them is an estimate"
puts $report "tile is the mean of u_tile_0..7, spine the engine's cells outside the tiles"
if {$::env(POWER_SWAPPED)} { puts $report "bad input, the full-load and idle activities are swapped" }
puts $report ""
set heading [format "%-6s %-7s %10s %10s %14s %10s %10s %10s" window level registers clock combinational SRAM cells total]
puts $report $heading
foreach window {full idle half} {
    foreach level {tile tiles spine engine} {
        set registers $by_level($window,$level,Sequential)
        set clock_power $by_level($window,$level,Clock)
        set logic $by_level($window,$level,Combinational)
        set sram $by_level($window,$level,Macro)
        set cells [expr {$registers + $clock_power + $logic}]
        set sram_text none
        if {$level ni {tile tiles}} { set sram_text [format %.3f $sram] }
        puts $report [format "%-6s %-7s %10.3f %10.3f %14.3f %10s %10.3f %10.3f" \
                          $window $level $registers $clock_power $logic $sram_text $cells [expr {$cells + $sram}]]
    }
    puts $report [format "%-6s tile totals from %.3f to %.3f mW over u_tile_0..7" $window {*}$tile_range($window)]
}
foreach size {128 64} {
    set sram_count($size) [llength [get_cells -hierarchical * -filter "ref_name == fakeram_256x$size"]]
}
puts $report [format "SRAM macros at full rate, stated %.1f mW (%d of 256x128 at 4 mW, %d of 256x64 at 2.5 mW), fakeram model %.3f mW" \
                  [expr {4.0 * $sram_count(128) + 2.5 * $sram_count(64)}] $sram_count(128) $sram_count(64) $by_level(full,engine,Macro)]
puts $report ""
foreach level {tile spine engine} {
    set cells {}
    foreach window {full idle half} {
        set sum 0.0
        foreach group {Sequential Combinational Clock} { set sum [expr {$sum + $by_level($window,$level,$group)}] }
        lappend cells $sum
    }
    puts $report [format "%-6s cells, idle %.2f%% and half load %.2f%% of full load" \
                      $level [expr {100.0 * [lindex $cells 1] / [lindex $cells 0]}] [expr {100.0 * [lindex $cells 2] / [lindex $cells 0]}]]
}
close $report
puts "power_ratios: groups by level in $::env(POWER_GROUPS)"
set report [open $::env(POWER_GROUPS)]
puts -nonewline [read $report]
close $report

# Judge the ratios
set verdict PASS
foreach window {full idle half} {
    if {$annotation($window) < 90.0} {
        puts [format "power_ratios: %s window annotated %.2f%%, under 90%%" $window $annotation($window)]
        set verdict FAIL
    }
}
if {$standard(full) <= 0.0} { fail "full-load standard-cell power is not positive" }
foreach {window limit} {idle 15.0 half 60.0} {
    set ratio [expr {100.0 * $standard($window) / $standard(full)}]
    set result [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { set verdict FAIL }
    puts [format "power_ratios: %s/full %.2f%% (limit %.0f%%) %s" $window $ratio $limit $result]
}
puts "ratios: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
