# ==========================================================================
# cts_repair.tcl : setup and hold repair behind the clock tree
# ==========================================================================

# Slow and fast corners in one session: setup is repaired at SS, hold at FF
source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_wire_rc -clock -layer M5
source $flow_dir/../common/report.tcl

estimate_parasitics -placement
puts "\n==== Before repair\n"
report_corner_slacks

# --------------------------------------------------------------------------
# Setup, then hold
# --------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "\n==== After repair\n"
report_corner_slacks
report_path_summary 20

write_db $out_dir/10_cts_repair.odb
