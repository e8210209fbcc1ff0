# ===========================================================================
# flow.sdc
# Layout constraints covering both modes
# ===========================================================================

# The functional clocks with test_mode and scan_en left free, so that
# placement and repair see the shift paths and the reset bypass as well
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/ports.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc

# Scan data moves only in shift mode, which times it at 20 MHz. The 10 ns
# budgets of the scan ports cannot hold at the functional clock, so their
# setup is not checked here, while their hold check stays.
set_false_path -setup -from [get_ports scan_in*]
# Same reason as above, scan outputs
set_false_path -setup -to [get_ports scan_out*]
