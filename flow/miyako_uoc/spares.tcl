# ==========================================================================
# spares.tcl : spare cell groups in the top's logic
# ==========================================================================

# Sourced by global_place.tcl once the cells have their global places, and
# legalized with them. Needs block, db, dbu and tap_master.

# One group is a small fix: gates for a two-level function, a multiplexer
# (AO22 with an inverter on its select), a buffer for a long net and a flop.
set spare_group {
    INVx2_ASAP7_75t_R     2
    NAND2x1_ASAP7_75t_R   2
    NOR2x1_ASAP7_75t_R    2
    AO22x1_ASAP7_75t_R    1
    OAI21xp5_ASAP7_75t_R  1
    BUFx4_ASAP7_75t_R     1
    DFFHQNx1_ASAP7_75t_R  1
}
set spare_groups $::env(SPARE_GROUPS)

# --------------------------------------------------------------------------
# Bins of the logic area
# --------------------------------------------------------------------------

# The core is cut into bins of one group's reach (20 um). Each bin counts
# the cell area placed in it, fill and taps aside, and where that area lies.
set bin  [expr {round(20.0 * $dbu)}]
set core [$block getCoreArea]
set density {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    if {[string match FILLER* [$master getName]] || [$master getName] eq $tap_master} { continue }
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {[$master getWidth] * [$master getHeight] / 1000}]
    set key  [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    if {![dict exists $density $key]} { dict set density $key {0 0 0} }
    lassign [dict get $density $key] total x_sum y_sum
    dict set density $key [list [expr {$total + $area}] [expr {$x_sum + $area * $x}] [expr {$y_sum + $area * $y}]]
}

# A group stands at the centre of the cell area of its bin, which lies in
# the logic even where the bin reaches over a partition or a channel. A
# centre inside a partition or the repeater region leaves the bin out.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend blocked [$inst getBBox] }
}
foreach box [[$block findRegion repeaters] getBoundaries] { lappend blocked $box }
proc inside {box x y} {
    return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}
set bins {}
dict for {key sums} $density {
    lassign $sums total x_sum y_sum
    set x [expr {round(double($x_sum) / $total)}]
    set y [expr {round(double($y_sum) / $total)}]
    set free 1
    foreach box $blocked {
        if {[inside $box $x $y]} { set free 0; break }
    }
    if {$free} { lappend bins [list $total $x $y] }
}

# Groups go to the densest bins, at most one a bin, so that they spread
# over the logic as the cells do
set bins [lsort -integer -decreasing -index 0 $bins]
if {[llength $bins] < $spare_groups} {
    error "spares: [llength $bins] free bins for $spare_groups groups"
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# Every input is tied low by the group's own tie cell, the flop's clock
# too, so the flop is no sink of the clock tree. The gates are dont_touch
# from here on. The flop is left free until the tree is built, because
# the tree builder stops on a dont_touch flop; cts.tcl marks it then.
set spares {}
set regions {}
foreach region [$block getRegions] {
    if {[$region getName] ne "repeaters"} { lappend regions $region }
}
for {set group 0} {$group < $spare_groups} {incr group} {
    lassign [lindex $bins $group] area x y
    set fence "NULL"
    foreach region $regions {
        foreach box [$region getBoundaries] {
            if {[inside $box $x $y]} { set fence $region }
        }
    }
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set index 0
    foreach {master count} $spare_group {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_$index"]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
            incr index
        }
    }
    set slot 0
    foreach inst $members {
        $inst setLocation [expr {$x + ($slot % 4) * 540}] [expr {$y + ($slot / 4) * 270}]
        $inst setPlacementStatus PLACED
        if {![string match DFF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        if {$fence ne "NULL"} { $fence addInst $inst }
        incr slot
    }
    lappend spares {*}$members
    puts [format "spares: group %2d at (%7.2f, %7.2f) um%s" $group [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [expr {$fence eq "NULL" ? "" : " in [$fence getName]"}]]
}
global_connect
puts "spares: $spare_groups groups, [llength $spares] cells"
