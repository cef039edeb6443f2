# ==========================================================================
# eco_hold.tcl : hold repair of the routed top in one mode at one corner
# ==========================================================================
#
# The routing stage repairs in the functional mode. In the test modes the
# APB registers run on clk behind the test clock mux, later than the core
# branch, and a scan_in pin that reaches their scan input straight missed
# hold in the flat timing of the routed top (scan_in[6] to
# u_apb_regs.u_flush_request.taken_earlier: -76.2 ps at SS and -52.1 ps at
# FF in capture mode, -64.7 and -42.9 ps in shift mode, the only misses).
# This round, on the routed database with the capture constraints (the
# larger miss) and one corner loaded, as sign-off times them, pads such
# paths and reroutes what it changed. It runs at FF and then at SS, each
# with a 5 ps margin: the same pin meets a functional-mode bound of one
# period from the core clock to the APB clock, and rounds in the other
# order with a 10 ps margin padded it by 195 ps at SS, which missed that
# bound by 51 ps in sign-off. FF first puts in the least delay that holds
# at both corners.

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
source $flow_dir/../common/report.tcl

if {[llength $corners] != 1} {
    error "eco_hold.tcl: the round runs with one corner, not $corners"
}
set rules $platform_dir/rcx_patterns.rules
flow_extract $rules
read_sdc $::env(SDC)
flow_extract $rules
puts "\n==== [file tail $::env(SDC)] at $corner, before the round\n"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

set setup_margin $::env(SETUP_MARGIN)
set hold_margin  $::env(HOLD_MARGIN)
if {[sta::worst_slack -min] < $hold_margin || [sta::worst_slack -max] < $setup_margin} {
    flow_repair_routed $setup_margin $hold_margin $rules M2 M7
}

flow_extract $rules
puts "\n==== [file tail $::env(SDC)] at $corner, after the round\n"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# The router's checker on the changed wires; no marker may be left
set round_name $::env(ROUND)
set drc_report $out_dir/reports/eco_hold_$round_name.rpt
flow_check_routes $drc_report
set markers [router_markers $drc_report]
puts "eco_hold: $markers router violations"
if {$markers > 0} {
    error "the round left $markers router violations, listed in $drc_report"
}

write_db $out_dir/12_hold_$round_name.odb
