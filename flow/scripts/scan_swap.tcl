# Scan flop swap

# Find the scan enable net
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 118 "scan_en has no net"
}

# List the plain flops
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavor]} {
        lappend flops [list $inst $drive $flavor]
    }
}

# Rebuild each flop as its scan twin
# The kit's DFFHQN and SDFH share CLK, D and QN, but odb cannot swap masters whose pins differ, so
# each flop is rebuilt under its own name. SE goes to scan_en, and SI stays open until the chains
# are stitched after global placement.
set swapped 0
foreach entry $flops {
    lassign $entry inst drive flavor
    set name [$inst getName]
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
        utl::error FLW 41 "No scan twin for [[$inst getMaster] getName]"
    }

    # Note the nets, then rebuild the flop
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    utl::error FLW 42 "$left flops have no scan twin"
}
utl::info FLW 43 "Swapped $swapped flops for scan flops."

# Free the scan enable
# From here on the flow times scan_en and the chains at the functional period, so that hold repair
# covers the shift paths between scan flops too. Sign-off holds scan_en low in the functional mode
# and times it in the shift mode.
unset_case_analysis [get_ports scan_en]
