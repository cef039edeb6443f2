# ==========================================================================
# power.tcl : supply grid, partition hook-up and bump sources
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
source [file dirname [info script]]/rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails on M1 and M2 in the columns and channels, M7 straps over the whole
# die (they cross the partitions' M6 supply pins), and an M8 and M9 mesh
# that carries the bump current. The M7 straps end at the core's edge,
# short of the south edge's M7 pins; extended to the die's edge they
# shorted them. doc/plan.rst, section 10, derives the pitches and widths.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.88 -offset 6.0 -nets VDD -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.88 -offset 8.5 -nets VSS -snap_to_grid
# One more pair at the die's west edge: with the first straps at 6.0 and
# 8.5 um, the cells at the edge drew their VSS current 7.8 um along the M1
# and M2 rails, and sign-off read 2.88% of VSS drop at (0.68, 237.6).
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.88 -offset 1.2 -number_of_straps 1 -nets VSS -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.88 -offset 3.6 -number_of_straps 1 -nets VDD -snap_to_grid
# M8 and M9 straps at the deck's widest (2.0 um) and its wide-metal
# spacing (1.0 um), a third of each layer for each net
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

# V6 cuts of the default arrays stand 34 nm apart against a 45 nm rule, and
# V8 arrays break the wide-metal rule: both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# Over a partition the M7 straps are twice as dense as in the columns:
# each partition draws 50.8 mA through them, and there they cost no M3 to
# M6 stack, which in the columns took the vertical tracks that global route
# needs (11 tracks of overflow with the denser straps everywhere).
define_pdn_grid -macro -name partition -cells {uoc_way} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 5.44 -offset 2.72
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# The north row ends 98 nm below the core's edge, and the top grid's M7
# straps stop 72 nm outside each partition, so a strap crossing a north
# partition keeps a 35 nm stub above it, with a via of the same height to
# M8. A stub is narrower than M7's minimum width: remove it and its via.
set stub_limit [expr {round(0.044 * $dbu)}]
set stubs 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getBottomLayer]
      } else {
        set layer [[$box getBlockVia] getBottomLayer]
      }
      if {$layer eq "NULL" || [$layer getName] ne "M7"} {
        continue
      }
      if {[$box getDY] < $stub_limit && [$box getDX] > [$box getDY]} {
        odb::dbSBox_destroy $box
        incr stubs
      }
    }
  }
}
puts "Power: $stubs M7 stubs and their vias removed above the north row"

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------

# Bumps stand on a 50 um grid, VDD and VSS alternating in a checkerboard.
# The first column stands over the middle of the west column, so that its
# logic draws from a bump 13 um away, and the rows are centred on the die.
# Each bump is modeled by its pad footprint: points one strap width apart
# along each of its own net's M9 straps that pass under its 16 um pad.
set bump_pitch 50.0
set bump_pad   16.0
set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set west_edge  $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} {
        set west_edge [expr {min($west_edge, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set x0      [expr {$west_edge / 2.0}]
set columns [expr {int(($die_width - $x0 - $bump_pad / 2.0) / $bump_pitch) + 1}]
set rows    [expr {int($die_height / $bump_pitch)}]
set y0      [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

set straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set straps $name {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
            dict lappend straps $name [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}] \
                [expr {double([$wire xMax] - [$wire xMin]) / $dbu}]]
        }
    }
}

set sources [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $bump_pitch}]
        set y [expr {$y0 + $row * $bump_pitch}]
        set points 0
        foreach strap [dict get $straps $name] {
            lassign $strap strap_x low high width
            if {abs($strap_x - $x) > $bump_pad / 2.0} { continue }
            set steps [expr {int(($bump_pad - $width) / $width)}]
            for {set step 0} {$step <= $steps} {incr step} {
                set point_y [expr {$y - ($bump_pad - $width) / 2.0 + $step * $width}]
                if {$point_y < $low || $point_y > $high} { continue }
                dict lappend sources $name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                incr points
            }
        }
        if {$points == 0} { error "bump at ($x, $y) has no $name strap under its pad" }
        dict incr bump_count $name
    }
}

set file [open $out_dir/bumps.toml w]
puts $file "# miyako_uoc.bumps.toml : supply bumps of miyako_uoc as IR sources"
puts $file "# Generated by flow/miyako_uoc/power.tcl from the floorplan; the copy in"
puts $file "# signoff/ is committed and held equal to the built one by make check-bumps."
puts $file "# [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps, pitch $bump_pitch um, pad $bump_pad um"
puts $file "\[power.sources\]"
foreach name {VDD VSS} {
    puts $file "$name = \["
    puts $file "  [join [dict get $sources $name] ",\n  "]"
    puts $file "\]"
}
close $file
puts "Bumps: [dict get $bump_count VDD] VDD, [dict get $bump_count VSS] VSS, $columns x $rows at $bump_pitch um"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_power.odb
