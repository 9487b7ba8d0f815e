# Placement report

# Load the placed level
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Record each figure in the summary and the log
set reports $::env(REPORTS_DIR)
set summary [open $reports/place_summary.txt w]
proc record {channel name value} {
    puts $channel "$name $value"
    puts "report: $name $value"
}

# Report the worst slack at both corners
proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return 0.0
    }
    return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}
foreach corner {slow fast} {
    record $summary setup_wns_${corner}_ps [worst_slack max $corner]
    record $summary hold_wns_${corner}_ps [worst_slack min $corner]
}

# Count the failing endpoints at the slow corner
set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
set total 0.0
foreach path $failing {
    set total [expr {$total + [$path slack] * 1e12}]
}
record $summary setup_tns_slow_ps [format %.1f $total]
record $summary failing_endpoints_slow [llength $failing]

# Group the failing paths by their register names
# Do this before any other report, because a new search frees the paths found above.
# Bit indices and generate indices are folded, so each row names one register group.
set groups {}
foreach path $failing {
    set from [regsub -all {\[[0-9]+\]} [get_full_name [[[$path path] start_path] pin]] {[*]}]
    set to [regsub -all {\[[0-9]+\]} [get_full_name [$path pin]] {[*]}]
    set key [list $from $to]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
set rows {}
dict for {key value} $groups {
    lappend rows [list [lindex $value 1] [lindex $value 0] {*}$key]
}
set channel [open $reports/place_setup_groups.rpt w]
puts $channel [format "%10s %6s  %s" "worst ps" "ends" "start -> end"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row worst count from to
    puts $channel [format "%10.1f %6d  %s -> %s" $worst $count $from $to]
}
close $channel
record $summary failing_endpoint_groups [llength $rows]

# Write the worst paths, setup at slow and hold at fast
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/place_hold_paths.rpt

# Count the cells, area and SLVT share
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
record $summary cells $cells
record $summary cell_area_um2 [format %.1f $area]
record $summary core_area_um2 [format %.1f $core_area]
record $summary slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]

# Measure congestion with a trial global route
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $reports/place_congestion.rpt
set log [utl::teeStringEnd]
set channel [open $reports/place_global_route.log w]
puts $channel $log
close $channel
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
record $summary overflow $overflow
close $summary

# Mark the report done
set done [open $::env(RESULTS_DIR)/report_place.done w]
puts $done [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S]
close $done
