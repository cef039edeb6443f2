# ==========================================================================
# route.tcl : uoc_way detailed routing and repair on extracted wires
# ==========================================================================

set build   build/uoc_way
set reports $build/reports
set_thread_count $::env(THREADS)
file mkdir $reports

source flow/common/liberty.tcl
read_db $build/11_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source flow/uoc_way/repair_cells.tcl
source flow/common/report.tcl

detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------

# Hold at the fill bus inputs missed by 1 to 4 ps once the wires were
# extracted, after a 10 ps margin on global routes. A round on the
# extracted wires, at both corners, reroutes what it changes. Its margin
# also covers the port budgets' reference register, which a session with
# both corners picks apart from the one-corner sessions of sign-off, so
# that the fast corner reads up to 3 ps less hold there.
set rules $platform_dir/rcx_patterns.rules
flow_extract $rules

# The feed-through bound is taken from the arrivals at the chain inputs as
# the SDC is read, so the SDC is read again once the wires are extracted.
read_sdc $::env(SDC)
flow_extract $rules

# Sign-off read up to 2.4 ps less setup slack than this session on the
# feed-throughs, so 5 ps are kept in hand
flow_repair_routed 5 10 $rules M2 M6

# SLVT only where LVT left setup short of the margin
if {[sta::worst_slack -max] < 5} {
  unset_dont_use *_ASAP7_75t_SL
  flow_repair_routed 5 10 $rules M2 M6
  set_dont_use *_ASAP7_75t_SL
}

flow_extract $rules
puts "\n==== Extracted, after repair\n"
report_corner_slacks
report_path_summary 20
report_threshold_share

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# The router's checker runs again on the final wires; no marker may be left
flow_check_routes $reports/route_drc.rpt
set markers [router_markers $reports/route_drc.rpt]
puts "route: $markers router violations"
if {$markers > 0} {
  error "the router left $markers violations, listed in $reports/route_drc.rpt"
}

check_antennas -report_file $reports/antenna_route.rpt

write_db $build/12_route.odb
