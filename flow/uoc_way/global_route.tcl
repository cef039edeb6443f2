# ==========================================================================
# global_route.tcl : uoc_way global routing and repair on its wires
# ==========================================================================

set build   build/uoc_way
set reports $build/reports
set_thread_count $::env(THREADS)
file mkdir $reports

source flow/common/liberty.tcl
read_db $build/10_cts_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source flow/uoc_way/repair_cells.tcl
source flow/common/report.tcl

# Signals and clocks on M2 to M6; M1 holds the rails and cell pins only
set_routing_layers -signal M2-M6 -clock M2-M6

global_route -congestion_report_file $reports/congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

estimate_parasitics -global_routing

# The feed-through bound is taken from the arrivals at the chain inputs as
# the SDC is read, so it is read again once the wires have parasitics.
read_sdc $::env(SDC)
estimate_parasitics -global_routing
puts "\n==== Global routes, before repair\n"
report_corner_slacks

global_route -start_incremental
repair_design
repair_setup_in_steps 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "\n==== Global routes, after repair\n"
report_corner_slacks
report_path_summary 20
report_threshold_share

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The technology LEF has no antenna rules, so this must find none
check_antennas -report_file $reports/antenna_global_route.rpt

write_db $build/11_global_route.odb
