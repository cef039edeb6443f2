# ==========================================================================
# clock_mux.ys : APB clock mux against its mutant with test_mode low
# ==========================================================================

# Cell functions from the kit's Liberty
read_liberty -ignore_miss_func asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
read_liberty -ignore_miss_func asap7sc7p5t_AO_RVT_SS_nldm_211120.lib

read_verilog -sv uoc_clock_mux.sv uoc_clock_mux_mutant.sv
hierarchy -check
proc
flatten uoc_clock_mux uoc_clock_mux_mutant

# Miter
miter -equiv -flatten -make_outputs -ignore_gold_x uoc_clock_mux uoc_clock_mux_mutant miter
hierarchy -top miter
opt_clean

# Functional operation holds test_mode low
sat -verify -prove trigger 0 -set in_test_mode 0 -show-inputs miter
