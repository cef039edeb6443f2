# ==========================================================================
# picture.tcl : picture of the placed or the routed top
# ==========================================================================

source [file dirname [info script]]/../common/lef.tcl
read_lef $::env(UOC_WAY_LEF)
read_def $::env(DEF)

# Placed: cell outlines and partitions only. Routed (ROUTED=1): the signal
# and clock wires on M2 to M7 as well. Pins, names and the supply grid are
# left out, so the picture stays small.
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    set hidden {
        Nets/Power Nets/Ground Blockages/Placement Layers/M1 Layers/M8 Layers/M9 Layers/Pad
        Layers/V1 Layers/V7 Layers/V8 Misc/Instances/Pins Misc/Instances/Blockages Misc/Instances/Names
    }
} else {
    set hidden {
        Nets/Signal Nets/Clock Nets/Power Nets/Ground Blockages/Placement
        Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/Pad
        Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8
        Misc/Instances/Pins Misc/Instances/Blockages Misc/Instances/Names
    }
}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }

# Taps, end caps and fillers would hide the placement: they are left out of
# the picture. Cells are drawn only from about 0.25 um a
# pixel, which sets the width.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -width 1668 {*}$options $::env(IMAGE)
