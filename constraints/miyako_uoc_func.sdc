# ============================================================================
# miyako_uoc_func.sdc : top level, functional mode
# ============================================================================

set mode        func
set core_period 952
set test_mode   0

# Test mode is off in operation: pclk clocks the APB registers, the reset
# synchronizers are in use, and the partitions' SRAM collars and test flops
# stay still behind their clock gates.
set_case_analysis 0 [get_ports test_mode]

# Scan is off in operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] miyako_uoc.sdc]
