# ==========================================================================
# report_final.tcl : uoc_way routed timing of one mode and corner
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/common/report.tcl

flow_extract $platform_dir/rcx_patterns.rules

# The feed-through bound is taken from the arrivals at the chain inputs as
# the SDC is read, and sign-off reads it after extraction
read_sdc $::env(SDC)
flow_extract $platform_dir/rcx_patterns.rules

set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]
puts "\n==== $mode mode, $corner corner, extracted\n"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_slack_by_kind

puts "\n==== Setup\n"
report_path_summary 30
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1

puts "\n==== Hold\n"
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1

puts "\n==== Clock tree\n"
report_clock_skew -digits 1
report_clock_latency_summary

puts "\n==== Limits\n"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_threshold_share
report_design_area

# The insertion delay budget is nominal, so the derates come off for it
puts "\n==== Clock tree without derates\n"
unset_timing_derate
report_clock_latency_summary
