# ==========================================================================
# finish.tcl : fill cells and final database of the top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
source $flow_dir/../common/report.tcl

# Plain fillers of each threshold, since a gap takes the implant of its
# neighbours. Decap cells put in after routing can break spacing to the
# wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The fillers must leave the routing clean
flow_check_routes $out_dir/reports/final_drc.rpt
set markers [router_markers $out_dir/reports/final_drc.rpt]
puts "finish: $markers router violations"
if {$markers > 0} {
    error "$markers router violations after fill, listed in $out_dir/reports/final_drc.rpt"
}

# Taps and fillers have no function and no timing view, so the netlist
# leaves them out.
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || $master eq $tap_master} { dict set physical $master 1 }
}
write_verilog -remove_cells [dict keys $physical] $out_dir/final.v
