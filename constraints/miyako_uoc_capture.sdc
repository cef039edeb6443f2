# ============================================================================
# miyako_uoc_capture.sdc : top level, at-speed capture mode
# ============================================================================

set mode        capture
set core_period 952
set test_mode   1

# clk clocks the APB registers through the test clock mux, and the resets
# come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# Launch and capture run through the functional paths with scan off.
set_case_analysis 0 [get_ports scan_en]

# The tester holds pclk low in scan test, because the clock mux passes clk.
set_case_analysis 0 [get_ports pclk]

# The tester holds rst_n inactive from the end of the load to the end of
# the capture in both pattern sets, so no pattern launches a reset edge.
# The reset net fans out to every register, so a reset edge could not
# reach them in one period. The net is timed in shift, and through its
# synchronizer in func.
set_case_analysis 1 [get_ports rst_n]

# The tester also holds psel low and paddr at zero in both sets, so that
# no APB access starts, prdata reads the VERSION word and no APB input
# reaches a register or an APB output at speed.
set_case_analysis 0 [get_ports apb_psel]
set_case_analysis 0 [get_ports apb_paddr*]

# presetn is left free. The transition set holds it low, but the stuck-at
# set lets the generator drive it, so a capture can load the APB registers
# through their functional paths and the core to APB copies of the
# counters. Those paths are timed here like every other path that a
# capture exercises, setup at 952 ps and hold at FF.

# bist_start is left free. The partitions' pins take the scanned bist_start
# registers, and in test mode each partition selects its own scanned BIST
# select flop, so the March controllers, their compare and the SRAM input
# muxes' BIST leg launch and capture at speed as well.

source [file join [file dirname [info script]] miyako_uoc.sdc]
