# ==========================================================================
# clock_mux_select.sed : seed 2 mutant 25, clk inverted at pin A1
# ==========================================================================

s/^module uoc_clock_mux (/module uoc_clock_mux_mutant (/
s/\.A1 (clk_test),/.A1 (~clk_test),/
