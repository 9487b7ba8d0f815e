# Engine clock tree preparation

source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# Take the SRAMs off the clock
# The tree builder puts SRAMs on the tiles' macro tree, which is balanced to the tiles' own
# insertion delay, so the SRAMs would be clocked well ahead of the spine's flops. They join the
# register tree after it is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
        set term [$inst findITerm clk]
        lappend ::sram_clocks [list [$inst getName] [[$term getNet] getName]]
        $term disconnect
    }
}
utl::info FLW 50 "Took [llength $::sram_clocks] SRAM clock pins off the clock net."
