# Engine, flow constraints

# Functional constraints
source [file join $::env(PROJECT_DIR) flow constraints slic_engine.func.sdc]

# Free the scan enable
# The flow times scan_en and the chains at the functional period, so that hold repair covers the
# shift paths between scan flops too. Sign-off holds scan_en low in the functional mode and times
# it in the shift mode.
unset_case_analysis [get_ports scan_en]

# Scan enable setup
# scan_en changes only in shift mode, whose budget sign-off checks. At the functional period its
# paths to the clock gates' test enables would only draw repair.
set_false_path -setup -from [get_ports scan_en]

# Scan output setup
# scan_out carries data only in shift mode, which sign-off times at 10 ns, and the SoC never samples
# it in functional mode. Each chain ends with the spine segment of its tile, so the last flop of a
# west segment drives the east edge across about 450 um, which missed the functional budget by
# 704 ps after the tree (run 6).
set_false_path -setup -to [get_ports scan_out*]
