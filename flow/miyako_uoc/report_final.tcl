# ==========================================================================
# report_final.tcl : routed timing of the top, extracted
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
source $flow_dir/../common/report.tcl

# Port budgets are taken from the arrivals as the SDC is read, so it is read
# again once the wires are extracted.
set rules $platform_dir/rcx_patterns.rules
flow_extract $rules
read_sdc $::env(SDC)
flow_extract $rules

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# The partitions are timed by their Liberty views of the same corner
set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]
set timing_report $out_dir/reports/final_timing_${mode}_$corner.rpt
file delete $timing_report
proc section {title} {
    set channel [open $::timing_report a]
    puts $channel "\n==== $title\n"
    close $channel
}

section "$mode mode, $corner corner, extracted"
tee -file $timing_report -append -quiet {report_worst_slack -max -digits 1}
tee -file $timing_report -append -quiet {report_tns -max -digits 1}
tee -file $timing_report -append -quiet {report_worst_slack -min -digits 1}
tee -file $timing_report -append -quiet {report_tns -min -digits 1}

section Setup
tee -file $timing_report -append -quiet {report_path_summary 30}
tee -file $timing_report -append -quiet {report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1}

section Hold
tee -file $timing_report -append -quiet {report_checks -path_delay min -group_path_count 20 -format end -digits 1}
tee -file $timing_report -append -quiet {report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1}

section Limits
tee -file $timing_report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
