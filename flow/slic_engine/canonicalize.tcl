# Engine canonicalization

source $::env(FLOW_SCRIPTS)/tile_instances.tcl

# Flatten so that polarity is chosen across module boundaries
flatten
opt_clean

# Choose the flops that store the inverse of their value
# Every flop of the kit has only QN, so a flop that feeds a macro, a tile, a port or another flop
# directly needs an inverter there. Storing the inverse moves that inverter to the D side, where
# the generic logic absorbs it at mapping.
set design_json $::env(OBJECTS_DIR)/register_polarity.json
set choice $::env(OBJECTS_DIR)/register_polarity.txt
lassign $::env(REGISTER_POLARITY) chooser polarity_map
write_json $design_json
exec -- $::env(PYTHON_EXE) $chooser --top $::env(DESIGN_NAME) $design_json $choice >@ stdout
file delete $design_json

# Mark the chosen registers
set marked 0
set handle [open $choice r]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name mask
    rtlil::set_param -string $::env(DESIGN_NAME) $name INVERT $mask
    incr marked
}
close $handle
puts "Marked $marked registers for inversion"

# Rebuild them with an inverter on each side
# Name them after their outputs first, so that each flop keeps its register's name.
yosys rename -wire r:INVERT
chtype -set register_polarity_dff r:INVERT
techmap -map $polarity_map t:register_polarity_dff
opt_clean
