# ============================================================================
# uoc_way_shift.sdc : way partition, scan shift mode
# ============================================================================

set mode        shift
set core_period 10000

# Chains shift with the scan muxes and clock gate test enables held on, and
# the collar and observe flops clocked. bist_start stays free.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] uoc_way.sdc]
