# ==========================================================================
# detail_place.tcl : legal placement of the top's cells
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Row select buffers
# --------------------------------------------------------------------------

# Buffers that repair adds on the row select's own nets join no region, and
# the legalizer put them in the middle channel, far from their loads. Each
# buffer or inverter within a channel's width of the fence whose loads all
# lie in it joins it, until no more do. Repeaters further west stay where
# repair put them.
set region [$block findRegion row_select]
set reach [expr {[[lindex [$region getBoundaries] 0] xMin] - round(12.0 * [$block getDbUnitsPerMicron])}]
set adopted 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL"} { continue }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
        if {[lindex [$inst getLocation] 0] < $reach} { continue }
        set inside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} { break }
            set inside 1
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [[$other getInst] getRegion] ne $region} { set inside 0 }
            }
        }
        if {$inside} {
            $region addInst $inst
            incr adopted
            set changed 1
        }
    }
}
puts "Row select fence: $adopted buffers added"

# --------------------------------------------------------------------------
# Repeaters in the channels
# --------------------------------------------------------------------------

# Buffers and inverters that repair left in a channel or in the open part
# of the strip join the repeater region. Logic cells there belong to no
# region, so the legalizer moves them out.
set repeaters [$block findRegion repeaters]
set boxes [$repeaters getBoundaries]
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $repeaters addInst $inst
            incr joined
            break
        }
    }
}
puts "Repeater region: $joined buffers and inverters added"

# Buffers and inverters that repair left inside the fence without joining it
# (their loads lie partly outside, such as the micro-op port buffers' nets)
# join the fence; those it left over a partition join the repeater region,
# whose nearest part is the channel beside it. Left alone, the legalizer
# had moved both kinds into the strip at x = 150 um, up to 336 um away.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} { lappend partitions [$inst getBBox] }
}
set fenced 0
set lifted 0
foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    set placed 0
    foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $region addInst $inst
            incr fenced
            set placed 1
            break
        }
    }
    if {$placed} { continue }
    foreach box $partitions {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $repeaters addInst $inst
            incr lifted
            break
        }
    }
}
puts "Buffers inside the fence that join it: $fenced; over partitions, to the channels: $lifted"

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Taps have no function and no timing view, so the netlist leaves them out.
write_db      $out_dir/8_detail_place.odb
write_def     $out_dir/8_detail_place.def
write_verilog -remove_cells $tap_master $out_dir/8_detail_place.v
