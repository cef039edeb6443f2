# sync_clock_mux_falling.sed : the APB side takes the falling edge of clk in test mode
s/\.A1 (clk_test),/.A1 (~clk_test),/
