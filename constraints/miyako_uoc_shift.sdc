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

# The tester holds pclk low in scan test, because the clock mux passes clk.
set_case_analysis 0 [get_ports pclk]

# bist_start is left free, since each partition's BIST select follows its
# scanned flop while the chains shift.

source [file join [file dirname [info script]] miyako_uoc.sdc]
