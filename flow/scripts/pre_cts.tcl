# Clock wire estimate for the tree

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is for thin layers, and the tree is routed on M5 and
# above.
set_wire_rc -clock -layer M5
