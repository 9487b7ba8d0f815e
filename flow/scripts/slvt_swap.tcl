# Threshold swap of failing setup paths

# Swap every logic cell of the paths under a setup margin to its SLVT twin
# The twins share each cell's outline and pins, so no wire moves. The launching flop, the clock
# gates and the clock network are left alone. The proc returns the number of cells swapped.
proc slvt_swap {margin path_count rounds} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                      -slack_max $margin]
        if {![llength $ends]} {
            break
        }
        set swapped 0
        foreach path_end $ends {
            foreach pin [[$path_end path] pins] {
                # The path is listed from its endpoint back and leaves the data path at the
                # launching flop's clock pin
                set name [get_full_name $pin]
                if {[string match */CLK $name]} {
                    break
                }
                set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst isFixed]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] || [string match ICG* $master]} {
                    continue
                }
                if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
                    set twin [$db findMaster ${stem}SL]
                    if {$twin ne "NULL"} {
                        $inst swapMaster $twin
                        incr swapped
                    }
                }
            }
        }
        incr total $swapped
        utl::info FLW 70 "SLVT round $round: [llength $ends] endpoints under $margin ps, $swapped cells swapped."
        if {!$swapped} {
            break
        }
    }
    return $total
}
