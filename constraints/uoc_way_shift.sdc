# ============================================================================
# uoc_way_shift.sdc : way partition, scan shift mode
# ============================================================================

set mode        shift
set core_period 10000

# Chains shift with the scan muxes and clock gate test enables held on.
set_case_analysis 1 [get_ports scan_en]

# BIST stays idle during scan, so the SRAM pins take the functional leg.
set_case_analysis 0 [get_ports bist_start]

source [file join [file dirname [info script]] uoc_way.sdc]
