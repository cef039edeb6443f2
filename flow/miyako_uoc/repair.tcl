# ==========================================================================
# repair.tcl : electrical and setup repair after placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source [file dirname [info script]]/rc.tcl

# Repeaters may now go into the channels and the open strip.
foreach blockage [[ord::get_db_block] getBlockages] { $blockage setSoft }

estimate_parasitics -placement
repair_design

# Setup repair before legalization, with the clocks still ideal.
repair_timing -setup
report_worst_slack -max
report_tns

write_db $out_dir/7_repair.odb
