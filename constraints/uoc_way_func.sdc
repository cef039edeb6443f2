# ============================================================================
# uoc_way_func.sdc : way partition, functional mode
# ============================================================================

set mode        func
set core_period 952

# Scan is off in operation. bist_start stays free, so both legs of the SRAM
# input muxes and the select itself are timed at speed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] uoc_way.sdc]
