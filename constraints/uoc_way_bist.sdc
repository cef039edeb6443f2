# ============================================================================
# uoc_way_bist.sdc : way partition, memory BIST mode
# ============================================================================

set mode        bist
set core_period 952

# Scan is off while the March test runs.
set_case_analysis 0 [get_ports scan_en]

# The BIST controller owns the SRAM pins for the whole run.
set_case_analysis 1 [get_ports bist_start]

source [file join [file dirname [info script]] uoc_way.sdc]
