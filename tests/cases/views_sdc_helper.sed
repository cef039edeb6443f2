# views_sdc_helper.sed : sources the sign-off helper and reads the environment
s/^create_clock -name core_clk -period [0-9.]* /create_clock -name core_clk -period $::env(CORE_PERIOD) /
/^set_load /a\
source /opt/signoff/sdc.tcl\
set outside [at_mean_arrival core_clk]
