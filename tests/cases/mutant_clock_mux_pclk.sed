# mutant_clock_mux_pclk.sed : pclk inverted at pin B1, which the APB domain sees
s/^module uoc_clock_mux (/module uoc_clock_mux_mutant (/
s/\.B1 (clk_functional),/.B1 (~clk_functional),/
