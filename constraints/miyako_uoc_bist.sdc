# ============================================================================
# miyako_uoc_bist.sdc : top level, memory BIST mode
# ============================================================================

set mode        bist
set core_period 952
set test_mode   0

# BIST runs with the functional clocks and resets, and reads the macros
# themselves, not their scan collars.
set_case_analysis 0 [get_ports test_mode]

# Scan is off while the March test runs.
set_case_analysis 0 [get_ports scan_en]

# The BIST controllers own the partitions' SRAM pins for the whole run.
set_case_analysis 1 [get_pins g_way*u_way/bist_start]

source [file join [file dirname [info script]] miyako_uoc.sdc]
