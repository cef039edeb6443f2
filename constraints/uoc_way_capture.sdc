# ============================================================================
# uoc_way_capture.sdc : way partition, at-speed capture mode
# ============================================================================

set mode        capture
set core_period 952

# Launch and capture run through the functional paths with scan off. The
# collar flops stand in for the macros' read data, and bist_start stays free
# because a pattern can drive the BIST select from its scanned flop.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] uoc_way.sdc]
