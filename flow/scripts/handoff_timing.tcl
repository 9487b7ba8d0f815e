# Hand-off timing of one mode and corner

# Tag each log line with the design, mode and corner
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set tag $design.$mode.$corner
set views $::env(VIEW_DIR)
proc say {text} {
    puts "views: $::tag: $text"
}

# Load the routed level at one corner
source $::env(PLATFORM_TCL)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Count the registers with a rising clock edge
# Every register of both levels is rising-edge, so a register without a rising clock arrival at
# its clock pin is unclocked. OpenSTA still gives it the clock's fall through a stopped gate.
proc clocked_registers {} {
    set registers [all_registers -edge_triggered -clock_pins]
    set clocked 0
    foreach pin $registers {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            incr clocked
        }
    }
    return [list [llength $registers] $clocked]
}

# Follow a case value from its ports or pins to the pins that it holds
# The walk goes on through cells whose outputs all turn constant (the buffers of scan_en), and
# stops at every other load, which is a leaf. Clock gate inputs held at 1 are kept apart.
proc case_cone {objects} {
    set nets {}
    set loads {}
    foreach object $objects {
        if {[sta::object_type $object] eq "Port"} {
            set net [get_nets -quiet [get_full_name $object]]
            if {$net eq ""} {
                error "no net for the port [get_full_name $object]"
            }
            lappend nets $net
        } else {
            lappend loads $object
        }
    }
    set leaves [dict create]
    set gates {}
    set seen [dict create]
    while {[llength $nets] || [llength $loads]} {
        foreach net $nets {
            lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        set nets {}
        set next {}
        foreach pin $loads {
            set name [get_full_name $pin]
            set value [sta::pin_sim_logic_value $pin]
            if {[dict exists $seen $name] || $value ni {0 1}} {
                continue
            }
            dict set seen $name 1
            set instance [$pin instance]
            if {[get_property $instance is_clock_gate] && $value == 1} {
                lappend gates $pin
                continue
            }
            set free 0
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                if {[sta::pin_sim_logic_value $output] in {0 1}} {
                    lappend next [get_nets -of_objects $output]
                } else {
                    set free 1
                }
            }
            if {$free} {
                dict lappend leaves $value $pin
            }
        }
        set loads {}
        set nets $next
    }
    return [list $leaves $gates]
}

# Keep open clock gates in the clock tree
# OpenSTA disables the clock arc of an ASAP7 ICG whose ENA or SE is held at 1, so no rising edge
# reaches the registers behind it, while sign-off times them. Where a case value holds a clock
# gate open, it is set on the leaf pins instead, and no path is timed to the gate's enable pins,
# whose checks the constant removed, which leaves the clock arc in place. Nothing here may
# update timing, because a set_load after that is timed wrongly until the SPEF is read again.
set ::moved_cases {}
rename set_case_analysis set_case_analysis_as_read
proc set_case_analysis {value objects} {
    set_case_analysis_as_read $value $objects
    lassign [case_cone $objects] leaves gates
    if {![llength $gates]} {
        return
    }
    unset_case_analysis $objects
    set count 0
    dict for {held pins} $leaves {
        set_case_analysis_as_read $held $pins
        incr count [llength $pins]
    }
    set instances [dict create]
    foreach pin $gates {
        dict set instances [get_full_name [$pin instance]] [$pin instance]
    }
    set enables {}
    foreach instance [dict values $instances] {
        foreach input [get_pins -of_objects $instance -filter "direction == input"] {
            if {![get_property [$input liberty_port] is_clock]} {
                lappend enables $input
            }
        }
    }
    set_false_path -to $enables
    set names [join [lmap object $objects {get_full_name $object}] ", "]
    lappend ::moved_cases $value $names $count [dict size $instances]
    say "set_case_analysis $value on $names holds [dict size $instances] clock gates open:\
         moved to $count leaf pins, no paths to [llength $enables] gate enable pins"
}

# Read the sign-off constraints against the built tree
# The parasitics are read first, so that at_mean_arrival measures the routed tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
lassign [clocked_registers] registers clocked
say "read the $mode constraints: $clocked of $registers registers clocked"

# Record the slacks for the check
proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return none
    }
    return [format %.3f $slack]
}

# List the signal ports
# The supply ports are in the database only, not in the netlist.
set block [ord::get_db_block]
set signals {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
        lappend signals $name
    }
}
set figures [open $views/check/$tag.original w]
puts $figures "setup_wns [ps [sta::worst_slack_cmd max]]"
puts $figures "hold_wns [ps [sta::worst_slack_cmd min]]"
puts $figures "registers $registers $clocked"
foreach port [lsort -dictionary $signals] {
    set object [get_ports $port]
    puts $figures "port $port [port_slack $object max] [port_slack $object min]"
}
close $figures
say "setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps"

# Write the worst paths
set report $views/reports/$tag.paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 >> $report

# Write the constraints as OpenSTA holds them
set written $views/check/$tag.written.sdc
write_sdc -no_timestamp -digits 4 $written

# Resolve the reference pins
# An input's data and an output's capture count from the reference register's clock arrival,
# the late one for -max and the early one for -min, so each delay moves by that arrival.
proc arrival {pin side} {
    set value [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at the reference pin $pin"
    }
    return $value
}
set references {}
set budgets {}
set lines {}
set grouped {}
set source [open $written]
foreach line [split [read $source] \n] {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{(.+)\}\] (\[get_ports \{(.+)\}\])$} \
             $line -> command value options pin object port]} {
        if {[string match *-clock_fall* $options]} {
            error "$command with -clock_fall and a reference pin: $line"
        }
        if {[string match {*-max*} $options]} {
            set side max
        } elseif {[string match {*-min*} $options]} {
            set side min
        } else {
            error "$command without -min or -max: $line"
        }
        set shift [arrival $pin $side]
        dict set references $pin $side $shift
        set resolved [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
        dict set budgets $port $side [list $value $resolved]
        set line "$command [format %.4f $resolved] $options $object"
    } elseif {[string match *-reference_pin* $line]} {
        error "unresolved reference pin: $line"
    }

    # Gather the port and pin settings that differ only by object into one command each
    if {[regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis) (.*) \[(get_ports|get_pins) \{(.+)\}\]$} \
             $line -> command options getter object]} {
        set key [list $getter "$command $options"]
        if {![dict exists $grouped $key]} {
            lappend lines [list group $key]
        }
        dict lappend grouped $key $object
    } else {
        lappend lines [list line $line]
    }
}
close $source

# Write the hand-off SDC
set clocks [lmap clock [all_clocks] {get_name $clock}]
set handoff [open $views/$tag.sdc w]
puts $handoff "# $design, $mode mode, $corner corner"
puts $handoff "#"
puts $handoff "# Port budgets count from the clock arrival at one reference register of this corner's routed tree,"
puts $handoff "# added to every input delay and taken from every output delay. This file holds at the $corner corner only."
dict for {pin sides} $references {
    puts $handoff [format "# Reference %s: early %.4f, late %.4f" $pin [dict get $sides min] [dict get $sides max]]
}
foreach {value objects pins gates} $::moved_cases {
    puts $handoff "#"
    puts $handoff "# Case value $value of $objects is set on the $pins leaf pins that it holds rather than on $objects itself,"
    puts $handoff "# leaving out the $gates clock gates that it holds open, and no path is timed to those gates' enable pins."
    puts $handoff "# OpenSTA passes no rising edge through an ICG whose ENA or SE is at 1, which would leave the registers"
    puts $handoff "# behind the gates unclocked."
}

# Wrap a list of names at 100 characters
proc wrapped {names} {
    set rows {}
    set row [lindex $names 0]
    foreach name [lrange $names 1 end] {
        if {[string length "$row $name"] > 100} {
            lappend rows $row
            set row $name
        } else {
            append row " $name"
        }
    }
    lappend rows $row
    return [join $rows " \\\n    "]
}

# Write the commands under their section labels
set label ""
foreach entry $lines {
    lassign $entry kind text
    if {$text eq "" || [string match "###*" $text] || $text eq "# Created by write_sdc"} {
        continue
    }
    # Keep a section label only once a command follows it
    if {[string match "# *" $text]} {
        set label $text
        continue
    }
    if {$label ne ""} {
        puts $handoff $label
        set label ""
    }
    if {$kind eq "line"} {
        puts $handoff $text
    } else {
        lassign $text getter command
        puts $handoff "$command \[$getter {[wrapped [dict get $grouped $text]]}\]"
    }
}
close $handoff
say "wrote $views/$tag.sdc against [dict size $references] reference pins"

# Report the port budgets
# A bus is one row when its bits share their budgets. Its slacks are those of its worst path, so a
# bus that no path starts or ends at shows none.
proc worst_path {ports side} {
    set option [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    return [format %.3f $worst]
}
set rows {}
foreach port [lsort -dictionary [dict keys $budgets]] {
    set bus [regsub {\[[0-9]+\]$} $port {}]
    set object [get_ports $port]
    set values [list [get_property $object direction]]
    foreach side {max min} {
        if {[dict exists $budgets $port $side]} {
            lappend values {*}[lmap value [dict get $budgets $port $side] {format %.1f $value}]
        } else {
            lappend values - -
        }
    }
    if {![dict exists $rows $bus]} {
        dict set rows $bus [list $values {}]
    }
    lassign [dict get $rows $bus] shared objects
    if {$shared ne $values} {
        set shared [list [lindex $values 0] mixed - - -]
    }
    dict set rows $bus [list $shared [lappend objects $object]]
}
set report [open $views/reports/$tag.ports.rpt w]
puts $report "$design, $mode mode, $corner corner: port budgets and their delays against the clock $clocks (ps)"
dict for {pin sides} $references {
    puts $report [format "Reference register clock pin %s: early arrival %.1f, late %.1f" \
                      $pin [dict get $sides min] [dict get $sides max]]
}
puts $report ""
set format "%-22s %4s %-6s %9s %9s %9s %9s %9s %9s"
puts $report [format $format port bits dir "max" "max" "min" "min" "setup" "hold"]
puts $report [format $format "" "" "" budget delay budget delay slack slack]
dict for {bus row} $rows {
    lassign $row shared objects
    puts $report [format $format $bus [llength $objects] {*}$shared \
                      [worst_path $objects max] [worst_path $objects min]]
}
close $report

# Report power at typical
# The activities are the database's defaults, and no workload is read here.
if {$corner eq "typical" && $mode eq "func"} {
    set report $views/reports/$design.power.typical.rpt
    set channel [open $report w]
    puts $channel "$design at the typical corner, $mode constraints, extracted parasitics, default activities"
    close $channel
    report_power >> $report
    say "wrote the power report at default activities"
}
say "done"
