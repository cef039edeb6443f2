# ==========================================================================
# global_place.tcl : timing-driven global placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source [file dirname [info script]]/rc.tcl

# --------------------------------------------------------------------------
# Row select fence
# --------------------------------------------------------------------------

set block [ord::get_db_block]

# The row select and the micro-op output register are the fan-in of the
# uop_ ports back to registers, partitions and ports. A fence holds them in
# the east column; left free, the placer pulled part of the 2:1 select into
# the west column, and the select paths crossed the die twice.
proc is_register {inst} { return [expr {[$inst findITerm CLK] ne "NULL"}] }
set row_select {}
set queue {}
foreach bterm [$block getBTerms] {
    if {![string match uop_* [$bterm getName]]} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend queue [list [$iterm getInst] 0] }
    }
}
while {[llength $queue]} {
    lassign [lindex $queue 0] inst behind_register
    set queue [lrange $queue 1 end]
    if {[dict exists $row_select [$inst getName]]} { continue }
    if {[is_register $inst]} {
        if {$behind_register} { continue }
        set behind_register 1
    }
    dict set row_select [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach driver [$net getITerms] {
            set source [$driver getInst]
            if {[$driver isOutputSignal] && [[$source getMaster] getName] ne "uoc_way"} {
                lappend queue [list $source $behind_register]
            }
        }
    }
}

# The fence spans the east column's rows, east of the last partition's halo.
set east_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} { set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}] }
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block row_select]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$east_edge + round([$block getDbUnitsPerMicron] * 0.432)}] [$core yMin] [$core xMax] [$core yMax]
dict for {name inst} $row_select { $region addInst $inst }
puts "Row select fence: [dict size $row_select] cells in the east column"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The row select's cells are padded so that they spread along the east
# column instead of packing where the two rows' select chains meet.
set_placement_padding -instances [dict values $row_select] -left 2 -right 2

# The west column holds nearly all the logic at about 60%; the placer's
# density is set above that so it does not spread logic to the east column.
# The placer adds no buffers of its own: they would join no fence and be
# left far from the row select, and repair buffers the long nets after it.
global_placement -timing_driven -density 0.72 -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/5_global_place.odb
