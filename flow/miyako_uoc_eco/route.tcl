# ==========================================================================
# route.tcl : detailed route of the patched nets
# ==========================================================================

source flow/miyako_uoc/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/miyako_uoc/rc.tcl
source flow/common/report.tcl

# The router keeps every wire that the patch left and routes the nets that
# lost theirs, on the layers of the flow's own route
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $out_dir/reports/route_drc.rpt {*}$route_args -verbose 1

set rules $platform_dir/rcx_patterns.rules
flow_extract $rules
read_sdc $::env(SDC)
flow_extract $rules
puts "\n==== Extracted, after the patch\n"
report_corner_slacks
report_path_summary 20

# Paths through the changed logic
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_* [$inst getName]] || [string match *merge_off* [$inst getName]]} {
        lappend changed [$inst getName]
    }
}
puts "\n==== Worst paths through the patch\n"
report_checks -through [get_pins -of_objects [get_cells $changed] -filter "direction == output"] \
    -group_path_count 5 -format end -digits 1
report_checks -through [get_pins -of_objects [get_cells $changed] -filter "direction == output"] \
    -fields {slew cap} -digits 1

flow_check_routes $out_dir/reports/route_drc.rpt
set markers [router_markers $out_dir/reports/route_drc.rpt]
puts "route: $markers router violations"
if {$markers > 0} {
    error "the router left $markers violations, listed in $out_dir/reports/route_drc.rpt"
}
check_antennas -report_file $out_dir/reports/antenna_route.rpt

write_db $out_dir/2_route.odb
