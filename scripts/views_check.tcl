# Hand-off SDC check

# Prefix each line with the tag
set tag $::env(VIEW_TAG)
proc say {text} {
    puts "views_check: $::tag: $text"
}

# Load the netlist at one corner
# The kit's libraries carry timing groups on output ports, which sta warns about by the hundred.
suppress_msg 1212
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
if {![link_design -no_black_boxes $::env(VIEW_DESIGN)]} {
    say "link of $::env(VIEW_DESIGN) failed"
    exit 1
}

# Read the hand-off constraints, then the parasitics
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Take the same figures as the session that read the original constraints
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return none
    }
    return [format %.3f $slack]
}

# Count the clocked registers
# Every register of both levels is rising-edge, so one without a rising clock arrival is unclocked.
set registers [all_registers -edge_triggered -clock_pins]
set clocked 0
foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        incr clocked
    }
}
set figures [dict create]
dict set figures registers [list [llength $registers] $clocked]
dict set figures setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set figures hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach port [get_ports *] {
    dict set figures [get_full_name $port] [list [port_slack $port max] [port_slack $port min]]
}

# Read the figures of the original constraints
set original [dict create]
set source [open $::env(VIEW_ORIGINAL)]
foreach line [split [read $source] \n] {
    if {[regexp {^port (\S+) (\S+) (\S+)$} $line -> port setup hold]} {
        dict set original $port [list $setup $hold]
    } elseif {[regexp {^(setup_wns|hold_wns) (\S+)$} $line -> name value]} {
        dict set original $name $value
    } elseif {[regexp {^registers ([0-9]+) ([0-9]+)$} $line -> total count]} {
        dict set original registers [list $total $count]
    } elseif {$line ne ""} {
        say "unparsed line in $::env(VIEW_ORIGINAL): $line"
        exit 1
    }
}
close $source

# Compare the worst slacks within 1 ps
set tolerance 1.0
set failures {}
proc differ {a b} {
    if {$a eq "none" || $b eq "none"} {
        return [expr {$a eq $b ? 0.0 : "inf"}]
    }
    return [expr {abs($a - $b)}]
}
foreach name {setup_wns hold_wns} {
    if {![dict exists $original $name]} {
        lappend failures "no $name in $::env(VIEW_ORIGINAL)"
        continue
    }
    set difference [differ [dict get $original $name] [dict get $figures $name]]
    say [format "%-9s original %10s ps, hand-off %10s ps, difference %.3f ps" $name \
             [dict get $original $name] [dict get $figures $name] $difference]
    if {$difference > $tolerance} {
        lappend failures "$name differs by [format %.3f $difference] ps"
    }
}

# Compare the clocked registers
# A register that the original constraints clock and the hand-off SDC does not is a failure, even
# where the worst slacks agree.
if {[dict exists $original registers]} {
    lassign [dict get $original registers] total before
    lassign [dict get $figures registers] present after
    say "registers clocked: original $before of $total, hand-off $after of $present"
    if {$present != $total} {
        lappend failures "$present registers in the netlist, $total in the original session"
    }
    if {$after < $before} {
        lappend failures "[expr {$before - $after}] registers that the original constraints clock have no clock"
    }
} else {
    lappend failures "no register count in $::env(VIEW_ORIGINAL)"
}

# Compare each port's setup and hold slack, so that a budget off the worst path counts too
set compared 0
set largest 0.0
set largest_port ""
dict for {port slacks} $original {
    if {$port in {setup_wns hold_wns registers}} {
        continue
    }
    if {![dict exists $figures $port]} {
        lappend failures "port $port missing from the netlist"
        continue
    }
    foreach side {setup hold} before $slacks after [dict get $figures $port] {
        set difference [differ $before $after]
        incr compared
        if {$difference > $largest} {
            set largest $difference
            set largest_port "$port $side ($before against $after ps)"
        }
        if {$difference > $tolerance} {
            lappend failures "$port $side slack $before ps with the original constraints, $after ps with the hand-off"
        }
    }
}
say "$compared port slacks compared, largest difference [format %.3f $largest] ps[expr {$largest_port eq "" ? "" : " at $largest_port"}]"

# Judge
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] {
        say "differs: $failure"
    }
    say "FAIL ([llength $failures] [expr {[llength $failures] == 1 ? "difference" : "differences"}])"
    exit 1
}
say "PASS"
exit 0
