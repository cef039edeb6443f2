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
set dbu   [$block getDbUnitsPerMicron]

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

# The fence spans the east column's rows but its first 3 um, which join the
# repeater region. Every select bit crosses the middle once along the
# column, from the partitions' pins on its west side; with cells there too,
# global route overflowed on that side at mid-height.
set east_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} { set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}] }
}
set core [$block getCoreArea]
set fence_west [expr {$east_edge + round(3.024 * $dbu)}]
set region [odb::dbRegion_create $block row_select]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_west [$core yMin] [$core xMax] [$core yMax]
odb::dbBox_create [$block findRegion repeaters] $east_edge [$core yMin] $fence_west [$core yMax]
create_blockage -region [lmap value [list $east_edge [$core yMin] $fence_west [$core yMax]] {expr {double($value) / $dbu}}]
dict for {name inst} $row_select { $region addInst $inst }
puts "Row select fence: [dict size $row_select] cells in the east column"

# The core reset has one register a unit, each behind its test-mode bypass
# gate. The copy whose gate drives the row select joins the fence with that
# gate, so that one net crosses the die to the register and not a tree from
# the register to the row select. Left beside the synchronizer in the west
# column, the copy reached stage_valid[1] through 22 repeaters and missed
# setup by 9.3 ps at SS in sign-off (runs/top_trial_2_0.rst).
set reset_copies 0
foreach inst [$block getInsts] {
    if {![string match u_core_reset_sync.reset_q* [$inst getName]]} { continue }
    set gates {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend gates [$iterm getInst] }
    }
    if {[llength $gates] != 1} { continue }
    set gate [lindex $gates 0]

    # Registers that the gate resets, through the logic in front of them
    set queue [list $gate]
    set seen [dict create [$gate getName] 1]
    set unit 0
    set others 0
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            foreach load [[$iterm getNet] getITerms] {
                set next [$load getInst]
                if {![$load isInputSignal] || [dict exists $seen [$next getName]]} { continue }
                dict set seen [$next getName] 1
                if {[is_register $next]} {
                    if {[string match u_core.u_row_select.* [$next getName]]} { incr unit } else { incr others }
                } elseif {[[$next getMaster] getType] eq "CORE"} {
                    lappend queue $next
                }
            }
        }
    }
    if {$unit > 0 && $others == 0} {
        foreach cell [list $inst $gate] {
            if {[$cell getRegion] eq "NULL"} { $region addInst $cell }
        }
        incr reset_copies
    }
}
if {$reset_copies != 1} { error "row select fence: $reset_copies core reset copies drive the row select alone, 1 expected" }
puts "Row select fence: the row select's core reset copy and its bypass gate"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The row select's cells are padded so that they spread along the east
# column instead of packing where the two rows' select chains meet.
set_placement_padding -instances [dict values $row_select] -left 2 -right 2

# The west column and the west end of the strip hold nearly all the logic
# at about 60%. The placer's density is set above that to keep it packed;
# at 0.66 global route overflowed less, but the fill loop lost 50 ps.
# The placer adds no buffers of its own: they would join no fence and be
# left far from the row select, and repair buffers the long nets after it.
#
# Global route overflowed in the strip's west end, which every wire between
# the strip and the west column crosses on the horizontal layers, and at
# the column's east edge. The placer swells cells where its own routes
# crowd, with the capacity that global route will see (rc.tcl).
# The placer's timing weights are its own. The fill pipe's paths into the
# set state are budgeted in synthesis (constraints/miyako_uoc_synth.sdc),
# so they no longer depend on where the placer puts the set state.
global_placement -timing_driven -routability_driven -density 0.72 -keep_resize_below_overflow 0

# --------------------------------------------------------------------------
# Cells left over partitions and channels
# --------------------------------------------------------------------------

# The placer leaves a few hundred cells over the partitions and channels,
# pulled there by the partitions' control pins. The legalizer would take the
# nearest free site, which for the middle channel lies in the strip 100 um
# from the logic that they drive. They are moved west at their own height
# instead, into the column or the open part of the strip, and legalized
# there before repair buffers their nets.
set column_east [expr {1 << 30}]
set strip_top   [expr {1 << 30}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "uoc_way"} { continue }
    set column_east [expr {min($column_east, [[$inst getBBox] xMin])}]
    set strip_top   [expr {min($strip_top, [[$inst getBBox] yMin])}]
}
set strip_east [$core xMax]
foreach box [[$block findRegion repeaters] getBoundaries] {
    if {[$box yMax] <= $strip_top} { set strip_east [expr {min($strip_east, [$box xMin])}] }
}
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL" || [$inst isFixed]} { continue }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box yMax] > $strip_top && [$box xMax] > $column_east} {
        set x [expr {$column_east - [$box dx]}]
    } elseif {[$box yMax] <= $strip_top && [$box xMax] > $strip_east} {
        set x [expr {$strip_east - [$box dx]}]
    } else {
        continue
    }
    $inst setLocation $x $y
    incr moved
}
puts "Cells moved west off partitions and channels: $moved"

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

set db [ord::get_db]
source [file dirname [info script]]/spares.tcl

detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/5_global_place.odb
