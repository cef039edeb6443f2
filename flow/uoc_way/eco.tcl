# ==========================================================================
# eco.tcl : uoc_way setup repair at the slow corner alone, on the routes
# ==========================================================================

set build   build/uoc_way
set reports $build/reports
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/12_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source flow/uoc_way/repair_cells.tcl
source flow/common/report.tcl

# The routing stage repairs with the slow and the fast corner loaded. There
# the output budgets' reference (the mean clock arrival at the registers)
# came out later than in a session with the slow corner alone, as the
# routed reports and sign-off read it: the E4 paths to sel_*_out met by
# 5.9 ps there and missed by 7.8 ps alone. This round, with SS alone, mends
# them on the routed database. Hold is left to the routing stage, which saw
# the fast corner; this round aims at no hold margin.
if {[llength $corners] != 1} {
  error "eco.tcl: the round runs with one corner, not $corners"
}
set rules $platform_dir/rcx_patterns.rules
flow_extract $rules
read_sdc $::env(SDC)
flow_extract $rules
puts "\n==== Extracted at $corner alone, before the round\n"
report_worst_slack -max -digits 1
report_path_summary 10

if {[sta::worst_slack -max] < 5} {
  flow_repair_routed 5 -1 $rules M2 M6
}
if {[sta::worst_slack -max] < 5} {
  unset_dont_use *_ASAP7_75t_SL
  flow_repair_routed 5 -1 $rules M2 M6
  set_dont_use *_ASAP7_75t_SL
}

flow_extract $rules
puts "\n==== Extracted at $corner alone, after the round\n"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_path_summary 10
report_threshold_share

# The router's checker on the changed wires; no marker may be left
flow_check_routes $reports/eco_drc.rpt
set markers [router_markers $reports/eco_drc.rpt]
puts "eco: $markers router violations"
if {$markers > 0} {
  error "the round left $markers router violations, listed in $reports/eco_drc.rpt"
}

write_db $build/12_eco.odb
