# Engine clock tree preparation

# Estimate clock wires on M5
source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# Take the SRAMs and the tiles off the clock
# The stock tree builder puts SRAMs and tiles on one macro tree and balances the spine's registers
# to the tiles' insertion delay through long delay chains. In the engine's first tree the registers
# sat 900 to 1,200 ps after the clock port and 3,944 endpoints missed hold before repair. The
# builder here sees only the spine's registers and clock gates. The tiles get a trunk of their own
# and the SRAMs join the register tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::sram_clocks {}
set ::tile_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram_* $master]} {
        set term [$inst findITerm clk]
        lappend ::sram_clocks [list [$inst getName] [[$term getNet] getName]]
        $term disconnect
    } elseif {$master eq "slic_tile"} {
        set term [$inst findITerm clk]
        lappend ::tile_clocks [list [$inst getName] [[$term getNet] getName]]
        $term disconnect
    }
}
if {[llength $::tile_clocks] != 8 || [llength $::sram_clocks] != 14} {
    utl::error FLW 53 "Expected 8 tile and 14 SRAM clock pins, found [llength $::tile_clocks] and [llength $::sram_clocks]"
}
utl::info FLW 50 "Took [llength $::sram_clocks] SRAM and [llength $::tile_clocks] tile clock pins off the clock net."
