# ==========================================================================
# cts_repair.tcl : setup and hold repair behind the clock tree
# ==========================================================================

# Slow and fast corners in one session: setup is repaired at SS, hold at FF
source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_wire_rc -clock -layer M5
source $flow_dir/../common/report.tcl

# --------------------------------------------------------------------------
# Keep-out bands
# --------------------------------------------------------------------------

# Global route ran one track short on M3 in two bands that repair had
# filled with buffers: the west column's last 1.6 um beside the south row,
# where the row's fill bus turns into it, and the east column's 3 um
# repeater strip between the rows, which every row select wire passes.
# Both are blocked while repair runs, so the legalizer moves the cells there
# out. The blockages go before the check, since the row end caps lie under
# them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} { lappend ways [$inst getBBox] }
}
set west_edge  [tcl::mathfunc::min {*}[lmap box $ways {$box xMin}]]
set east_edge  [tcl::mathfunc::max {*}[lmap box $ways {$box xMax}]]
set south_edge [tcl::mathfunc::min {*}[lmap box $ways {$box yMin}]]
set south_top  [tcl::mathfunc::min {*}[lmap box $ways {$box yMax}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $ways {$box yMin}]]
proc um {value} { return [expr {double($value) / $::dbu}] }

set west_band 1.62
set east_band 3.024
set east_reach 15.0
create_blockage -region [list [expr {[um $west_edge] - $west_band}] [um $south_edge] [um $west_edge] [um $south_top]]
create_blockage -region [list [um $east_edge] [expr {[um $south_top] - $east_reach}] \
    [expr {[um $east_edge] + $east_band}] [expr {[um $north_edge] + $east_reach}]]

estimate_parasitics -placement
puts "\n==== Before repair\n"
report_corner_slacks

# --------------------------------------------------------------------------
# Setup, then hold
# --------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "\n==== After repair\n"
report_corner_slacks
report_path_summary 20

write_db $out_dir/10_cts_repair.odb
