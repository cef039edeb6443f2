# ==========================================================================
# cts_repair.tcl : uoc_way setup and hold repair behind the tree
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

# Slow and fast corners in one session, so that hold is repaired where it
# is shortest and setup where it is longest
source flow/common/liberty.tcl
read_db $build/9_cts.odb

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source flow/uoc_way/repair_cells.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set_wire_rc -clock -layer M5
source flow/common/report.tcl

estimate_parasitics -placement

# The feed-through bound is taken from the arrivals at the chain inputs as
# the SDC is read, so it is read again once the wires have parasitics.
read_sdc $::env(SDC)
estimate_parasitics -placement
puts "\n==== Before repair\n"
report_corner_slacks

# --------------------------------------------------------------------------
# Setup, then hold
# --------------------------------------------------------------------------

repair_setup_in_steps 10

# The SRAM inputs ask about 50 ps of hold, which the margin leaves on top of
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "\n==== After repair\n"
report_corner_slacks
report_path_summary 20
report_threshold_share
report_design_area

write_db $build/10_cts_repair.odb
