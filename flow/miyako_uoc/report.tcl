# ==========================================================================
# report.tcl : placed timing and global route of the top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
source $flow_dir/../common/report.tcl

# --------------------------------------------------------------------------
# Timing, slow corner, functional mode
# --------------------------------------------------------------------------

# The partitions are timed by their Liberty views, so paths inside them are
# left out here.
estimate_parasitics -placement
set timing_report $out_dir/reports/placed_timing.rpt
file delete $timing_report
tee -file $timing_report -append -quiet {report_wns -digits 1}
tee -file $timing_report -append -quiet {report_tns -digits 1}
tee -file $timing_report -append -quiet {report_path_summary 40}
tee -file $timing_report -append -quiet {report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -file $timing_report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Routed on the top's layers alone, with the platform's capacity margin, to
# show whether the channels and columns hold their wires.
set_global_routing_layer_adjustment $signal_layers 0.25
tee -file $out_dir/reports/placed_congestion.rpt -quiet {global_route -allow_congestion -verbose -congestion_report_file $out_dir/reports/placed_congestion_markers.rpt}

# The crowded places, worst first
check_routability -allow_congestion -report_file $out_dir/reports/placed_crowding.rpt
