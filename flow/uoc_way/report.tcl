# ==========================================================================
# report.tcl : uoc_way placed timing at one corner
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/8_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source flow/common/report.tcl

# Clocks are ideal until the clock tree is built
estimate_parasitics -placement

puts "\n==== Setup, $corner corner, placed, ideal clocks\n"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_path_summary 40

puts "\n==== Worst paths\n"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

puts "\n==== Limits\n"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
