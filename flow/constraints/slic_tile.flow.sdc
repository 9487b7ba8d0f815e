# Tile, flow constraints

# Functional constraints
source [file join $::env(PROJECT_DIR) flow constraints slic_tile.func.sdc]

# Free the scan enable
# The flow times scan_en and the chains at the functional period, so that hold repair covers the
# shift paths between scan flops too. Sign-off holds scan_en low in the functional mode and times
# it in the shift mode.
unset_case_analysis [get_ports scan_en]

# Scan enable setup
# scan_en changes only in shift mode, whose 3 ns budget sign-off checks. At the functional period
# its path to the root clock gate, which is clocked at the top of the tree, would only draw repair.
set_false_path -setup -from [get_ports scan_en]
