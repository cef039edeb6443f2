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
# the capture pulse, so no pattern launches a reset edge at speed. Its net
# is timed in shift, and through its synchronizer in func.
set_case_analysis 1 [get_ports rst_n]

# Registers that capture in this mode: every core_clk register of the top
# and the partitions, the synchronizers on clk among them. The tester holds
# presetn low through launch and capture, so the APB registers load their
# reset values here. They capture in patterns of their own at the shift
# rate (100 MHz), with presetn high and clk through the test clock mux:
# their paths are the ones that func times on the 10 ns pclk, and the mux
# branch of the tree is timed in shift.
set_case_analysis 0 [get_ports presetn]

# The tester also holds paddr at zero. With the APB registers in reset no
# access starts, so pready and pslverr stay low and prdata reads the
# constant VERSION word, and no APB pin is timed at speed.
set_case_analysis 0 [get_ports apb_paddr*]

# bist_start is left free. The partitions' pins take the scanned bist_start
# registers, and in test mode each partition selects its own scanned BIST
# select flop, so the March controllers, their compare and the SRAM input
# muxes' BIST leg launch and capture at speed as well.

source [file join [file dirname [info script]] miyako_uoc.sdc]
