# Placed flow checks

# Load the placed level
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SET_RC_TCL)

# Print one check's verdict and count the failures
set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "ci-flow: $name PASS ($detail)"
    } else {
        puts "ci-flow: $name FAIL ($detail)"
        incr failures
    }
}

# Read the constraints
# Every warning while the SDC is read counts as an error, so a pattern that matches nothing fails here.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(FUNC_SDC)} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
if {$read_failed} {
    lappend warnings $message
}
foreach line $warnings {
    puts "ci-flow:   $line"
}
verdict sdc [expr {[llength $warnings] == 0}] "[llength $warnings] warnings reading [file tail $::env(FUNC_SDC)]"

# Look for unconstrained endpoints and other setup gaps
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set gaps [regexp -all -line -inline {^.*\S.*$} $log]
foreach line [lrange $gaps 0 19] {
    puts "ci-flow:   $line"
}
verdict check_setup [expr {[llength $gaps] == 0}] "[llength $gaps] lines from check_setup"

# Check the placement and the macros
set block [ord::get_db_block]
set illegal [catch {check_placement -verbose} message]
verdict placement [expr {!$illegal}] [expr {$illegal ? $message : "check_placement clean"}]

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        lappend problems "[$macro getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "[$macro getName] leaves the die"
    }
    foreach other $macros {
        if {[$other getId] <= [$macro getId]} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend problems "[$macro getName] overlaps [$other getName]"
        }
    }
}
foreach problem $problems {
    puts "ci-flow:   $problem"
}
verdict macros [expr {[llength $problems] == 0}] "[llength $macros] macros, [llength $problems] problems"

# Check every supply pin
set open 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open < 10} {
                puts "ci-flow:   [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
            }
            incr open
        }
    }
}
verdict supply_pins [expr {$open == 0}] "$open supply pins off their nets"

# Check each supply grid
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set broken [catch {check_power_grid -net [$net getName]} message]
    verdict grid_[$net getName] [expr {!$broken}] [expr {$broken ? $message : "check_power_grid clean"}]
}

# Judge the checks
if {$failures} {
    utl::error FLW 20 "$failures flow checks failed"
}
puts "ci-flow: every check passed"
