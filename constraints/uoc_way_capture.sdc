# ============================================================================
# uoc_way_capture.sdc : way partition, at-speed capture mode
# ============================================================================

set mode        capture
set core_period 952

# Launch and capture run through the functional paths with scan off.
set_case_analysis 0 [get_ports scan_en]

# BIST stays idle during scan, so the SRAM pins take the functional leg.
set_case_analysis 0 [get_ports bist_start]

source [file join [file dirname [info script]] uoc_way.sdc]
