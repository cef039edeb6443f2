# ==========================================================================
# finish.tcl : uoc_way fill cells and final database
# ==========================================================================

set build   build/uoc_way
set reports $build/reports
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/12_eco.odb
source flow/common/report.tcl

# Plain fillers of each threshold, since a gap takes the implant of its
# neighbours. Decap cells put in after routing can break spacing to the
# wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The fillers must leave the routing clean
flow_check_routes $reports/final_drc.rpt
set markers [router_markers $reports/final_drc.rpt]
puts "finish: $markers router violations"
if {$markers > 0} {
  error "$markers router violations after fill, listed in $reports/final_drc.rpt"
}

# Taps and fillers have no function and no timing view, so the netlist
# leaves them out, as the top's does.
write_db      $build/final.odb
write_def     $build/final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} { dict set physical $master 1 }
}
write_verilog -remove_cells [dict keys $physical] $build/final.v
