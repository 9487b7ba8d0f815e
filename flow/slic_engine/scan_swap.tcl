# Engine scan flop swap

# Swap the plain flops for scan flops
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Drop scan_en setup at the functional period
# scan_en changes only in shift mode, whose 3 ns budget sign-off checks. Timed at 889 ps, its
# buffer tree to 14,291 scan flops failed by up to 528 ps after placement and steered
# timing-driven placement away from the real paths.
set_false_path -setup -from [get_ports scan_en]
