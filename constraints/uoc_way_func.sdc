# ============================================================================
# uoc_way_func.sdc : way partition, functional mode
# ============================================================================

set mode        func
set core_period 952

# Scan is off in operation. bist_start stays free, so both legs of the SRAM
# input muxes and the select itself are timed at speed.
set_case_analysis 0 [get_ports scan_en]

# test_mode low stops the collar and observe clock gates and selects the
# macros' own read data.
set_case_analysis 0 [get_ports test_mode]

# The collar and observe flops capture nothing while test_mode is low, but
# they load the write data and the SRAM address and enable nets, so their
# clock gates are held on to time them like any other flop. The value
# reaches only each gate's enable pin, so it adds checks and removes none.
set_case_analysis 1 [get_pins {*u_collar.u_clock_gate.u_icg/ENA u_test.u_clock_gate.u_icg/ENA}]

source [file join [file dirname [info script]] uoc_way.sdc]
