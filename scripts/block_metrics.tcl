# Block metrics

# Read the libraries and the database
puts "block_metrics: reading [llength $::env(METRICS_LIBS)] libraries"
source $::env(METRICS_PLATFORM_TCL)
foreach library $::env(METRICS_LIBS) {
    read_liberty $library
}
puts "block_metrics: reading $::env(METRICS_DB)"
read_db $::env(METRICS_DB)
set block [ord::get_db_block]
set design [$block getName]

# Add one row to the table, and count a failure
set failures {}
set rows {}
proc row {name value limit passed} {
    global rows failures
    set result [expr {$passed eq "" ? "" : ($passed ? "PASS" : "FAIL")}]
    lappend rows [list $name $value $limit $result]
    if {$passed eq "0"} {
        lappend failures $name
    }
}

# Convert areas and names
proc area {rect} {
    return [expr {[ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Sort the masters
# Tap, fill, decap, end-cap and antenna cells are physical only, as is any master with neither a
# Liberty cell nor a signal pin. They count neither as cells nor as cell area.
set kinds {}
proc kind {master} {
    global kinds
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        return [dict get $kinds $name]
    }
    set type [$master getType]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        set kind physical
    } elseif {[get_lib_cells -quiet */$name] eq ""} {
        set kind physical
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set kind unknown
            }
        }
    }
    dict set kinds $name $kind
    return $kind
}

# Count cells, flavours and areas
puts "block_metrics: counting the cells of $design"
set cells 0
set cell_area 0.0
set flavours {L 0 R 0 SL 0 other 0}
set left_out {}
set unknown {}
set macros 0
set macro_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [kind $master] {
        macro {
            incr macros
            set box [$inst getBBox]
            set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
            set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
            if {$width > 0 && $height > 0} {
                set macro_area [expr {$macro_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
            }
        }
        physical {
            if {![regexp {^[A-Z]+} [$master getName] family]} {
                set family [$master getName]
            }
            dict incr left_out $family
        }
        unknown {
            dict incr unknown [$master getName]
        }
        cell {
            incr cells
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
                dict incr flavours $flavour
            } else {
                dict incr flavours other
            }
        }
    }
}
puts "block_metrics: left out as physical only: [join [lmap {family count} $left_out {string cat "$count $family"}] {, }]"
dict for {name count} $unknown {
    puts "block_metrics: no Liberty cell for $count $name, which has signal pins"
}
row "standard cells" $cells "" ""
row "master without Liberty cell" [dict size $unknown] "none" [expr {[dict size $unknown] == 0}]

# Judge the SLVT share
set slvt_share [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]
puts [format "block_metrics: flavours LVT %d, RVT %d, SLVT %d, other %d" \
          [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [dict get $flavours other]]
row "SLVT share of cells" [format %.1f%% $slvt_share] "at most 28%" [expr {$cells > 0 && $slvt_share <= 28.0}]

# Report utilization
set free_area [expr {[area $core] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "block_metrics: cell area %.1f um2, core %.1f um2, %d macros %.1f um2" \
          $cell_area [area $core] $macros $macro_area]
row "utilization" [format %.1f%% $utilization] "report" ""

# Find the driver of every clock net
# Drivers are cached by net, because the root net of a clock without a tree reaches every flop.
set drivers {}
set repeaters {}
proc driver {net} {
    global drivers
    if {[dict exists $drivers $net]} {
        return [dict get $drivers $net]
    }
    set found ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set found $term
            break
        }
    }
    dict set drivers $net $found
    return $found
}

# Tell buffers and inverters from other cells, by master
proc repeater {master} {
    global repeaters
    set name [$master getName]
    if {![dict exists $repeaters $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set repeaters $name [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
    return [dict get $repeaters $name]
}

# Walk up from a clock pin through buffers and inverters to the first other cell or port
set tree {}
proc clock_source {term} {
    global tree
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return {open ""}
        }
        set source [driver $net]
        if {$source eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports]} {
                return [list port [[lindex $ports 0] getName]]
            }
            return {open ""}
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] && [[$source getMTerm] getName] eq "GCLK"} {
            return [list gate [$inst getName]]
        }
        if {![repeater $master]} {
            return [list cell [$inst getName]]
        }
        dict set tree [$inst getName] 1
        set term ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set term $input
            }
        }
    }
    return {loop ""}
}

# Trace every flop's clock
# Only edge-triggered standard cells count as flops, so the clock gates' latches and the macros are left out.
puts "block_metrics: tracing the flops' clocks"
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "" || [[[$term getInst] getMaster] isBlock]} {
        continue
    }
    lappend flop_pins $pin
}

# Count the gated flops, and sort the others by hierarchy prefix and clock source
set flops [llength $flop_pins]
set gated 0
set ungated {}
set samples {}
set registers {}
set sources {}
foreach pin $flop_pins {
    set term [sta::sta_to_db_pin $pin]
    lassign [clock_source $term] kind name
    if {$kind eq "gate"} {
        incr gated
        continue
    }
    dict incr sources "$kind [plain $name]"
    set inst [plain [[$term getInst] getName]]
    set prefix "(top)"
    set leaf $inst
    regexp {^(.*)\.([^.]*)$} $inst -> prefix leaf
    set prefix [regsub -all {\[[0-9]+\]} $prefix {[*]}]
    set leaf [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $leaf ""] {[*]}]
    dict incr ungated $prefix
    dict incr registers "$prefix $leaf"
    dict lappend samples $prefix
    if {$leaf ni [dict get $samples $prefix] && [llength [dict get $samples $prefix]] < 4} {
        dict lappend samples $prefix $leaf
    }
}

# Trace the clock gates too, so that the tree above them is counted
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        clock_source [$inst findITerm CLK]
    }
}

# Judge the clock-gating coverage
set gated_share [expr {100.0 * $gated / max($flops, 1)}]
puts "block_metrics: $flops flops, $gated behind clock gates"
row "flops behind clock gates" [format "%.1f%% (%d of %d)" $gated_share $gated $flops] "at least 90%" \
    [expr {$flops > 0 && $gated_share >= 90.0}]

# List the ungated flops
set listing [file join $::env(METRICS_OUT) ungated_flops.txt]
set channel [open $listing w]
puts $channel [format "%7s  %-50s %s" flops prefix register]
foreach {key count} [lsort -stride 2 -index 0 $registers] {
    puts $channel [format "%7d  %-50s %s" $count {*}$key]
}
close $channel
puts "block_metrics: ungated flops by hierarchy prefix"
set shown 0
foreach {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    if {[incr shown] > 15} {
        puts "block_metrics:   ... [expr {[dict size $ungated] - 15}] more prefixes in $listing"
        break
    }
    puts [format "block_metrics: %7d  %-40s %s" $count $prefix [join [dict get $samples $prefix] " "]]
}
dict for {source count} $sources {
    puts "block_metrics: ungated clock source $source: $count flops"
}

# Load parasitics
# Without a SPEF the wires are estimated from placement, so the clock figures are estimates.
if {$::env(METRICS_SPEF) ne ""} {
    puts "block_metrics: reading $::env(METRICS_SPEF)"
    read_spef $::env(METRICS_SPEF)
    set parasitics "SPEF"
} else {
    puts "block_metrics: estimating parasitics from placement"
    source $::env(METRICS_SET_RC_TCL)
    estimate_parasitics -placement
    set parasitics "estimate"
}

# Read the constraints against the built tree
# With clock_tree_built set, the SDC's port budgets follow the mean clock arrival and every clock is propagated.
puts "block_metrics: reading $::env(METRICS_SDC)"
set ::clock_tree_built 1
read_sdc $::env(METRICS_SDC)
set_propagated_clock [all_clocks]

# Measure the insertion delay at the flops
# Every flop of the design is rising-edge, so the rising arrival is the one that counts.
set arrivals {}
foreach pin $flop_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
    }
}
row "tree buffers and inverters" [dict size $tree] "at least 1" [expr {[dict size $tree] > 0}]
if {[llength $arrivals] != $flops || !$flops} {
    puts "block_metrics: [expr {$flops - [llength $arrivals]}] of $flops flops have no clock arrival"
    row "flops with a clock arrival" "[llength $arrivals] of $flops" "all" 0
} else {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $flops}]
    row "insertion delay min/mean/max" [format "%.1f / %.1f / %.1f ps" $earliest $mean $latest] \
        "above 0, $parasitics" [expr {$earliest > 0.0}]
    row "skew at the flops (max - min)" [format "%.1f ps" [expr {$latest - $earliest}]] "report" ""
}

# Take report_clock_skew's figure
with_output_to_variable text {
    report_clock_skew -setup -digits 1
}
set skews [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+setup skew\s*$} $text]
if {![llength $skews]} {
    puts $text
    row "report_clock_skew setup" "unparsed" "report" 0
} else {
    set worst [tcl::mathfunc::max {*}[lmap {line value} $skews {set value}]]
    set target ""
    regexp -line {target latency (\S+)} $text -> target
    row "report_clock_skew setup" [format "%.1f ps to %s" $worst $target] "report" ""
}

# Print the table and the verdict
set table [file join $::env(METRICS_OUT) block_metrics.txt]
set channel [open $table w]
set lines [list "$design $::env(METRICS_DB)" [format "%-30s %-34s %-18s %s" metric value limit result]]
foreach line $rows {
    lappend lines [format "%-30s %-34s %-18s %s" {*}$line]
}
foreach line $lines {
    puts "block_metrics: $line"
    puts $channel $line
}
close $channel
if {[llength $failures]} {
    puts "block_metrics: FAIL ($design: [join $failures {, }])"
    exit 1
}
puts "block_metrics: PASS ($design)"
exit 0
