# ==========================================================================
# repair.tcl : electrical and setup repair after placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source [file dirname [info script]]/rc.tcl

# Repeaters may now go into the channels and the open strip.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] { $blockage setSoft }

# Port buffers
# Every switching port gets a buffer of its own next to its pin, so that no
# port meets logic straight. Clock ports are left to the tree. A buffer
# whose pin lies in the row select's fence or in the repeater area of the
# strip joins that region, since an exclusive region takes no other cell.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set added 0
set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    incr added
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                incr joined
                break
            }
        }
        if {[$inst getRegion] ne "NULL"} { break }
    }
}
puts "repair: $added port buffers, $joined of them in a fence or the repeater area"

estimate_parasitics -placement
repair_design

# Setup repair before legalization, with the clocks still ideal.
repair_timing -setup
report_worst_slack -max
report_tns

write_db $out_dir/7_repair.odb
