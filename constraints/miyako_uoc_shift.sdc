# ============================================================================
# miyako_uoc_shift.sdc : top level, scan shift mode
# ============================================================================

set mode        shift
set core_period 10000
set test_mode   1

# clk clocks the APB registers through the test clock mux, and the resets
# come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# Chains shift with the scan muxes and clock gate test enables held on.
set_case_analysis 1 [get_ports scan_en]

# BIST stays idle during scan, so the partitions' SRAM pins take the
# functional leg.
set_case_analysis 0 [get_pins g_way*u_way/bist_start]

# The tester holds pclk low in scan test, because the clock mux passes clk.
set_case_analysis 0 [get_ports pclk]

source [file join [file dirname [info script]] miyako_uoc.sdc]
