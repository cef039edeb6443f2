# ============================================================================
# uoc_way_bist.sdc : way partition, memory BIST mode
# ============================================================================

set mode        bist
set core_period 952

# Scan is off while the March test runs, and the collar passes the macros'
# read data to the compare.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The BIST controller owns the SRAM pins for the whole run.
set_case_analysis 1 [get_ports bist_start]

# The collar and observe flops capture nothing while test_mode is low, but
# they load the write data and the SRAM address and enable nets, so their
# clock gates are held on to time them like any other flop. The value
# reaches only each gate's enable pin, so it adds checks and removes none.
set_case_analysis 1 [get_pins {*u_collar.u_clock_gate.u_icg/ENA u_test.u_clock_gate.u_icg/ENA}]

source [file join [file dirname [info script]] uoc_way.sdc]
