# ============================================================================
# miyako_uoc_capture.sdc : top level, at-speed capture mode
# ============================================================================

set mode        capture
set core_period 952
set test_mode   1

# clk clocks the APB registers through the test clock mux, and the resets
# come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# Launch and capture run through the functional paths with scan off.
set_case_analysis 0 [get_ports scan_en]

# BIST stays idle during scan, so the partitions' SRAM pins take the
# functional leg.
set_case_analysis 0 [get_pins g_way*u_way/bist_start]

source [file join [file dirname [info script]] miyako_uoc.sdc]
