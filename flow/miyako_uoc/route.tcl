# ==========================================================================
# route.tcl : detailed route and repair on extracted wires
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
source $flow_dir/../common/report.tcl

# Signals on M2 to M7, with M1 for cell pins only. M8 and M9 carry power.
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $out_dir/reports/route_drc.rpt {*}$route_args -verbose 1

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------

set rules $platform_dir/rcx_patterns.rules
flow_extract $rules

# Port budgets are taken from the arrivals as the SDC is read, so it is read
# again once the wires are extracted.
read_sdc $::env(SDC)
flow_extract $rules
puts "\n==== Extracted, before repair\n"
report_corner_slacks

flow_repair_routed 5 8 $rules M2 M7

flow_extract $rules
puts "\n==== Extracted, after repair\n"
report_corner_slacks
report_path_summary 20

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# The router's checker runs again on the final wires; no marker may be left
flow_check_routes $out_dir/reports/route_drc.rpt
set markers [router_markers $out_dir/reports/route_drc.rpt]
puts "route: $markers router violations"
if {$markers > 0} {
    error "the router left $markers violations, listed in $out_dir/reports/route_drc.rpt"
}

check_antennas -report_file $out_dir/reports/antenna_route.rpt

write_db $out_dir/12_route.odb
