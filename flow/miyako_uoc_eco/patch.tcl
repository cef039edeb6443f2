# ==========================================================================
# patch.tcl : functional patch, spare cells and their placement
# ==========================================================================

source flow/miyako_uoc/setup.tcl

read_db $::env(IN_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Names in the database escape the brackets of flattened names
proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}
proc eco_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

# Fill is taken out for the patch and put back by the last stage, where
# each fill cell is named by its row and site, so unchanged gaps get the
# same cells again. Every other cell of the routed top keeps its place.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set out [open $out_dir/reports/start_cells.txt w]
foreach name [dict keys $start_status] { puts $out $name }
close $out

global_route -start_incremental

# --------------------------------------------------------------------------
# Functional patch
# --------------------------------------------------------------------------

source $::env(PATCH_TCL)
puts "patch: [llength $eco_added] cells added, [llength $eco_removed] removed"

# Added registers become scan flops, as in the flow's swap, except the
# synchronizers, which stay out of the chains
set unscanned {*_sync.* u_tap.*}
set scan_enable [[$block findBTerm scan_en] getNet]
set scanned {}
set added {}
foreach inst $eco_added {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend added $inst
        continue
    }
    set keep 0
    foreach pattern $unscanned {
        if {[string match $pattern $name]} { set keep 1 }
    }
    if {$keep} {
        lappend added $inst
        continue
    }
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    lappend added $inst
    lappend scanned $inst
}
set eco_added $added

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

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

# Logic area of the top: the core outside the partitions and outside the
# repeater region of the channels, cut into bins of one group's reach
set bin [expr {round(20.0 * $dbu)}]
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend blocked [$inst getBBox] }
}
set region [$block findRegion repeaters]
if {$region ne "NULL"} {
    foreach box [$region getBoundaries] { lappend blocked $box }
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Cell area in each bin, fill and taps left out
set density {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    set master_name [$master getName]
    if {[string match FILLER* $master_name] || $master_name eq $tap_master} { continue }
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]]
    dict incr density $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
}
set bins {}
dict for {key area} $density {
    lassign $key column row
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set x1 [expr {min($x0 + $bin, [$core xMax])}]
    set y1 [expr {min($y0 + $bin, [$core yMax])}]
    set free 1
    foreach box $blocked {
        if {[overlaps $box $x0 $y0 $x1 $y1]} { set free 0; break }
    }
    if {$free} { lappend bins [list $area $x0 $y0 $x1 $y1] }
}

# Groups go to the densest bins, at most one a bin, so that they spread
# over the logic as the cells do
set bins [lsort -integer -decreasing -index 0 $bins]
if {[llength $bins] < $spare_groups} {
    error "spares: [llength $bins] free bins for $spare_groups groups"
}
set spares {}
set spare_ties {}
for {set group 0} {$group < $spare_groups} {incr group} {
    lassign [lindex $bins $group] area x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    lappend spares $tie
    lappend spare_ties $tie_net
    set index 0
    foreach {master count} $spare_group {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_$index"]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation [expr {$x + ($index % 4) * 540}] [expr {$y + ($index / 4) * 270}]
            $inst setDoNotTouch 1
            lappend spares $inst
            incr index
        }
    }
    $tie setDoNotTouch 1
}
puts "spares: $spare_groups groups, [llength $spares] cells"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# A patch cell starts at the middle of the routed cells that it connects
# to, clock and supply nets aside; cells that connect only to other patch
# cells follow them in a second pass.
proc net_centre {net skip} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $skip [$inst getName]]} { continue }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $xs $ys]
}
set unplaced {}
foreach inst $eco_added { dict set unplaced [$inst getName] 1 }

# A gate that rebuilds an endpoint's input starts at that endpoint
foreach inst $eco_added {
    set name [$inst getName]
    if {![dict exists $eco_anchor $name]} { continue }
    set box [[eco_find_inst [dict get $eco_anchor $name]] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    dict unset unplaced $name
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_added {
        set name [$inst getName]
        if {![dict exists $unplaced $name]} { continue }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} { continue }
            lassign [net_centre $net $unplaced] net_xs net_ys
            lappend xs {*}$net_xs
            lappend ys {*}$net_ys
        }
        if {[llength $xs] == 0} { continue }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict unset unplaced $name
    }
}
if {[dict size $unplaced] > 0} {
    error "patch: no place for [dict keys $unplaced]"
}

# The legalizer moves only the new cells, with every routed cell locked.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $spares { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement

# --------------------------------------------------------------------------
# Clock and scan of the added registers
# --------------------------------------------------------------------------

# Each added register joins the routed clock leaf of the nearest register
# on its clock
proc nearest {inst names} {
    set box [$inst getBBox]
    set best {}
    set best_distance {}
    foreach name $names {
        set other [eco_find_inst $name]
        set other_box [$other getBBox]
        set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
set touched $eco_touched
foreach inst $eco_added {
    set name [$inst getName]
    if {![dict exists $eco_clock_peers $name]} { continue }
    set peer [nearest $inst [dict get $eco_clock_peers $name]]
    set clock [[$peer findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    lappend touched [$clock getName]
    puts [format "clock: %s on %s with %s" $name [$clock getName] [$peer getName]]
}

# A scanned register goes into the chain just ahead of the nearest scan
# flop on its clock: it takes that flop's scan input, and drives it
set chain_peers {}
foreach inst $scanned {
    set name [$inst getName]
    set candidates {}
    foreach peer [dict get $eco_clock_peers $name] {
        if {[string match SDFH* [[[eco_find_inst $peer] getMaster] getName]]} { lappend candidates $peer }
    }
    set peer [nearest $inst $candidates]
    set scan_in [$peer findITerm SI]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    $scan_in connect $output
    lappend touched [$previous getName] [$output getName] [[[$peer findITerm SE] getNet] getName]
    puts [format "scan: %s ahead of %s" $name [$peer getName]]
}
global_connect

# --------------------------------------------------------------------------
# Routing of what changed
# --------------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires and is routed again
set rerouted {}
foreach name [concat $touched [lmap net $spare_ties {$net getName}]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL" || [dict exists $rerouted [$net getName]]} { continue }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "patch: [dict size $rerouted] nets to route"
global_route -end_incremental

set out [open $out_dir/reports/patch_cells.txt w]
puts $out "# Written by flow/miyako_uoc_eco/patch.tcl"
foreach inst $eco_added { puts $out "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $spares { puts $out "spare [$inst getName] [[$inst getMaster] getName]" }
foreach name $eco_removed { puts $out "removed $name" }
foreach name [dict keys $rerouted] { puts $out "rerouted $name" }
close $out

write_db $out_dir/1_patch.odb
