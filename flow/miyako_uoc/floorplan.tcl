# ==========================================================================
# floorplan.tcl : die, partition rows, channels and taps
# ==========================================================================

source [file dirname [info script]]/setup.tcl

source $flow_dir/../common/lef.tcl
read_lef $::env(UOC_WAY_LEF)
read_verilog $::env(NETLIST)
link_design miyako_uoc
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

set west_column   26.0
set east_column   17.5
set channel       12.0
set middle        12.0
set core_margin_y 0.54
set south_strip   21.6
set strip_logic   150.0

set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} {
        regexp {g_way\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend ways [list $index $inst]
    }
}
set ways [lsort -integer -index 0 $ways]
set way_count [llength $ways]
set north_count [expr {($way_count + 1) / 2}]

set way_master  [$db findMaster uoc_way]
set way_width   [um [$way_master getWidth]]
set way_height  [um [$way_master getHeight]]
set site        [[lindex [$db getLibs] 0] findSite $site_name]
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

# Partitions go on a grid common to the sites and to the tracks of every
# vertical layer that holds a control pin, so those pins land on tracks.
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
proc lcm {a b} { return [expr {$a / [gcd $a $b] * $b}] }
set x_grid [dbu $site_width]
set pin_layers {}
set row_pins {}
foreach mterm [$way_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { continue }
            if {[$layer getDirection] eq "VERTICAL"} {
                dict set pin_layers [$layer getName] [$layer getPitchX]
            } else {
                # centre of each horizontal pin in the master, by layer
                dict lappend row_pins [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}
dict for {name pitch} $pin_layers { set x_grid [lcm $x_grid $pitch] }
set y_grid [dbu $row_height]
set core_margin_x [um $x_grid]
puts "Partition grid: x [um $x_grid] um (control pin layers [dict keys $pin_layers]), y [um $y_grid] um"

proc snap_down {value grid} { return [expr {($value / $grid) * $grid}] }
proc snap_near {value grid} { return [expr {round(double($value) / $grid) * $grid}] }

# --------------------------------------------------------------------------
# Partition places and die
# --------------------------------------------------------------------------

# Columns are counted from the die edge; gaps are rounded down, so no
# channel grows past its width.
set x [snap_near [dbu $west_column] $x_grid]
set column_x {}
for {set column 0} {$column < $north_count} {incr column} {
    lappend column_x $x
    set x [snap_down [expr {$x + [dbu $way_width] + [dbu $channel]}] $x_grid]
}
set die_width [expr {[lindex $column_x end] + [dbu $way_width] + [dbu $east_column]}]

# A strip of rows runs under the south row. The west column alone would hold
# the top's cells at over 90% beside 110 um partitions, so the west end of
# the strip takes the rest, at the column's south end.
# The rows' origins must also put the partitions' horizontal pins (the
# chain buses, on M6) on the top's tracks of their layer. The partition is
# built on the same track pattern from its own origin, so an unmirrored copy
# is on track at any multiple of the pitch; the north row goes on that grid.
# A mirrored copy's pin lands at origin + height - y, which needs its own
# residue: the south row's origin is found on the tracks themselves, below
# the north row by at most the middle channel. With M6's 64 nm pitch and
# 16 nm offset the channel then comes to 32 nm modulo 64, and is no longer
# a whole number of rows: the top's rows that a partition overlaps are cut
# at its edge. The partitions' supply pins are M6 straps, crossed by the
# top's vertical M7 straps wherever the copy stands.
set r0_grid 1
foreach layer_name [dict keys $row_pins] {
    set r0_grid [lcm $r0_grid [[[$db getTech] findLayer $layer_name] getPitchY]]
}
proc snap_up {value grid} { return [expr {(($value + $grid - 1) / $grid) * $grid}] }
set south_min [dbu [expr {$core_margin_y + $south_strip}]]
set north_y [snap_up [expr {$south_min + [dbu $way_height] + [dbu $middle]}] $r0_grid]
# The core is a whole number of rows, so its top is rounded up past the
# north row
set core_top [expr {[dbu $core_margin_y] + [snap_up [expr {$north_y + [dbu $way_height] - [dbu $core_margin_y]}] $y_grid]}]
set die_height [expr {$core_top + [dbu $core_margin_y]}]

initialize_floorplan \
    -die_area  [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list $core_margin_x $core_margin_y [expr {[um $die_width] - $core_margin_x}] [expr {[um $die_height] - $core_margin_y}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# 1 when every horizontal pin of a copy at origin y in this orientation
# lies on a track of its layer
proc on_tracks {y orient} {
    global row_pins db block way_master
    set height [$way_master getHeight]
    dict for {layer_name centres} $row_pins {
        set grid [$block findTrackGrid [[$db getTech] findLayer $layer_name]]
        set positions [$grid getGridY]
        set offset [lindex $positions 0]
        set pitch [expr {[lindex $positions 1] - $offset}]
        foreach centre $centres {
            set at [expr {$orient eq "MX" ? $y + $height - $centre : $y + $centre}]
            if {($at - $offset) % $pitch != 0} { return 0 }
        }
    }
    return 1
}
if {![on_tracks $north_y R0]} {
    error "north row at [um $north_y] um puts partition pins off the tracks"
}
set south_y [expr {$north_y - [dbu $way_height] - [dbu $middle]}]
set step [expr {max(1, $dbu / 1000)}]
set south_last [expr {$north_y - [dbu $way_height] - [dbu [expr {$middle - 1.0}]]}]
while {$south_y <= $south_last && ![on_tracks $south_y MX]} {
    set south_y [expr {$south_y + $step}]
}
if {$south_y > $south_last} {
    error "no origin of the mirrored south row within 1 um puts its pins on the tracks"
}
puts [format "Rows: south MX at %.3f um (strip %.3f um), north R0 at %.3f um (middle channel %.3f um)" \
    [um $south_y] [um [expr {$south_y - [dbu $core_margin_y]}]] [um $north_y] \
    [um [expr {$north_y - $south_y - [dbu $way_height]}]]]

# North row R0 and south row MX, so both control edges face the middle channel.
foreach entry $ways {
    lassign $entry index inst
    if {$index < $north_count} {
        set column $index
        set y $north_y
        set orient R0
    } else {
        set column [expr {$index - $north_count}]
        set y $south_y
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list [um [lindex $column_x $column]] [um $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Partition %-16s %-3s at (%8.3f, %8.3f)" [$inst getName] $orient [um [lindex $column_x $column]] [um $y]]
}
puts [format "Die %.3f x %.3f um (%.2f:1)" [um $die_width] [um $die_height] [expr {double($die_width) / $die_height}]]

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

# The channels and the strip east of its first 150 um take repeaters only.
# Hard blockages keep the global placer's cells out; repair softens them
# before it buffers. The legalizer then goes by an exclusive region that
# the repeaters join and no logic does.
set repeaters [odb::dbRegion_create $block repeaters]
$repeaters setRegionType EXCLUSIVE
proc repeater_box {left bottom right top} {
    odb::dbBox_create $::repeaters $left $bottom $right $top
    create_blockage -region [list [um $left] [um $bottom] [um $right] [um $top]]
}
set row_top [expr {$north_y + [dbu $way_height]}]
for {set column 0} {$column < $north_count - 1} {incr column} {
    set left  [expr {[lindex $column_x $column] + [dbu $way_width]}]
    set right [lindex $column_x [expr {$column + 1}]]
    foreach {bottom top} [list $south_y [expr {$south_y + [dbu $way_height]}] $north_y $row_top] {
        repeater_box $left $bottom $right $top
    }
}
set middle_left  [lindex $column_x 0]
set middle_right [expr {[lindex $column_x end] + [dbu $way_width]}]
repeater_box $middle_left [expr {$south_y + [dbu $way_height]}] $middle_right $north_y
repeater_box [snap_down [dbu $strip_logic] $x_grid] [dbu $core_margin_y] $middle_right $south_y

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0.432 -halo_width_y 0.27

write_db $out_dir/1_floorplan.odb
