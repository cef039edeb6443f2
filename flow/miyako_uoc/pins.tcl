# ==========================================================================
# pins.tcl : port pins on the die edges
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ports {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# --------------------------------------------------------------------------
# Column and channel edges, found from the partitions
# --------------------------------------------------------------------------

set way_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} {
        set box [$inst getBBox]
        dict set way_x [$box xMin] [$box xMax]
    }
}
set lefts [lsort -integer [dict keys $way_x]]
set west_edge [expr {double([lindex $lefts 0]) / $dbu}]
set east_edge [expr {double([dict get $way_x [lindex $lefts end]]) / $dbu}]

# Centre vertical channel: the gap between the two middle partitions.
set middle [expr {[llength $lefts] / 2}]
set centre_left  [expr {double([dict get $way_x [lindex $lefts [expr {$middle - 1}]]]) / $dbu}]
set centre_right [expr {double([lindex $lefts $middle]) / $dbu}]
set centre_x     [expr {($centre_left + $centre_right) / 2.0}]

# --------------------------------------------------------------------------
# Core clock and reset
# --------------------------------------------------------------------------

# clk and rst_n sit below the centre channel, where the clock trunk starts.
place_pin -pin_name clk   -layer M5 -location [list [expr {$centre_x - 0.96}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre_x + 0.96}] 0] -force_to_die_boundary

# --------------------------------------------------------------------------
# Micro-op pins
# --------------------------------------------------------------------------

# Every micro-op bit stands at the height of the select pin that feeds it
# on one of the two east-most partitions, the north one for even bits and
# the south one for odd bits. Its row select then sits level with its pin,
# and only the other row's wire runs along the east column. Left to
# place_pins, the row select gathered at mid-height, and its outputs ran up
# and down the column through the crowded middle.
set north_east ""
set south_east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "uoc_way"} { continue }
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getCoreArea] yMin] + ([[$block getCoreArea] dy] / 2)} {
        if {$north_east eq "" || [$box xMax] > [[$north_east getBBox] xMax]} { set north_east $inst }
    } else {
        if {$south_east eq "" || [$box xMax] > [[$south_east getBBox] xMax]} { set south_east $inst }
    }
}
set die_east [expr {double([[$block getDieArea] xMax]) / $dbu}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^uop_([a-z]+)(\[(\d+)\])?$} $name -> field index bit]} { continue }
    if {$field in {hit valid}} {
        set partner sel_hit_out
        set bit [expr {$field eq "valid"}]
    } else {
        set partner "sel_${field}_out$index"
    }
    set iterm [[expr {$bit % 2 ? $south_east : $north_east}] findITerm $partner]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [list $die_east [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# --------------------------------------------------------------------------
# Interfaces by edge
# --------------------------------------------------------------------------

set lookup_fill [ports {lookup_* fill_*}]
set apb_tap     [ports {pclk presetn apb_* tck trst_n tms tdi tdo}]
set test        [ports {scan_in* scan_out* scan_en test_mode}]

set_io_pin_constraint -pin_names $lookup_fill -region left:*
set_io_pin_constraint -pin_names $apb_tap     -region bottom:0-$west_edge
set_io_pin_constraint -pin_names $test        -region bottom:$west_edge-$east_edge
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
    -exclude bottom:[expr {$centre_x - 3.0}]-[expr {$centre_x + 3.0}]

write_db $out_dir/2_pins.odb
