# Power by bench window, TT corner

fconfigure stdout -buffering line
set start [clock seconds]

proc note {message} {
    puts "power_ratios: $message ([expr {[clock seconds] - $::start}] s)"
}

proc fail {message} {
    puts "power_ratios: error, $message"
    puts "ratios: FAIL"
    exit 1
}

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
    for {set tile 0} {$tile < 8} {incr tile} {
        if {![read_spef -path u_tile_$tile $::env(POWER_TILE_SPEF)]} { fail "cannot read $::env(POWER_TILE_SPEF) on u_tile_$tile" }
    }
    set_propagated_clock [all_clocks]
    note "parasitics read, clocks propagated"
} else {
    puts "power_ratios: no parasitics, wire loads are left out, so the figures are an estimate"
}

# Count the pins that activity can annotate
set pin_count [expr {[llength [get_pins -hierarchical * -filter "is_hierarchical == 0 && direction != internal"]]
                     + [llength [get_ports *]]}]
note "$pin_count cell and port pins"

# Report each window
set rows {Sequential Combinational Clock Macro Pad Total}
foreach window {full idle half} {
    set saif $::env(POWER_SAIF_[string toupper $window])
    note "$window window, activity from [file tail $saif]"

    # Read the activity
    set text [capture [list read_saif -scope $::env(POWER_SCOPE) $saif]]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated($window)]} { fail "no annotation count from read_saif" }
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
    set standard($window) $cells
    puts [format "power_ratios: %s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAM macros %.3f mW" \
              $window $cells $power($window,Sequential) $power($window,Combinational) $power($window,Clock) $power($window,Macro)]
}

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
