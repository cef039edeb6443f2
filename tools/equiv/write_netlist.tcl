# ============================================================================
# write_netlist.tcl : placed netlist from a layout database
# ============================================================================

read_db $::env(DB)
write_verilog $::env(NETLIST)
