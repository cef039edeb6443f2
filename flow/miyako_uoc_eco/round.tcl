# ==========================================================================
# round.tcl : repair round of the patched top, routed cells held
# ==========================================================================
#
# The rounds of the flow of release 1.0, one mode and one corner each, with
# every cell of the routed top of release 1.0 locked: repair can then only
# size the patch's own cells and add buffers, so no unchanged cell moves.

source flow/miyako_uoc/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
source $flow_dir/../common/report.tcl

if {[llength $corners] != 1} {
    error "round: the round runs with one corner, not $corners"
}
set rules $platform_dir/rcx_patterns.rules
flow_extract $rules
read_sdc $::env(SDC)
flow_extract $rules
puts "\n==== [file tail $::env(SDC)] at $corner, before the round\n"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

set start_cells {}
set input [open $::env(START_CELLS)]
while {[gets $input line] >= 0} { dict set start_cells $line 1 }
close $input
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "round: [llength $locked] routed cells locked"

set setup_margin $::env(SETUP_MARGIN)
set hold_margin  $::env(HOLD_MARGIN)
if {[sta::worst_slack -min] < $hold_margin || [sta::worst_slack -max] < $setup_margin} {
    flow_repair_routed $setup_margin $hold_margin $rules M2 M7
}

foreach inst $locked { $inst setPlacementStatus PLACED }

flow_extract $rules
puts "\n==== [file tail $::env(SDC)] at $corner, after the round\n"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# The router's checker on the changed wires; no marker may be left
set round_name $::env(ROUND)
set drc_report $out_dir/reports/round_$round_name.rpt
flow_check_routes $drc_report
set markers [router_markers $drc_report]
puts "eco_hold: $markers router violations"
if {$markers > 0} {
    error "the round left $markers router violations, listed in $drc_report"
}

write_db $out_dir/3_round_$round_name.odb
