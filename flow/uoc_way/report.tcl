# ==========================================================================
# report.tcl : uoc_way timing of one mode before detailed routing
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

source flow/common/liberty.tcl
source flow/common/report.tcl

# Clocks are ideal on the placed database; the global routes come after the
# tree, so the port budgets count from its mean arrival there.
if {$stage eq "placed"} {
  read_db $build/8_place.odb
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
  read_db $build/11_global_route.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M6 -clock M2-M6
  global_route
  estimate_parasitics -global_routing
  read_sdc $::env(SDC)
  estimate_parasitics -global_routing
} else {
  error "report.tcl: unknown stage $stage"
}

set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]
puts "\n==== $mode mode, $corner corner, $stage\n"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_path_summary 40

puts "\n==== Worst paths\n"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

puts "\n==== Limits\n"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
