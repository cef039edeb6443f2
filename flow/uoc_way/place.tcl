# ==========================================================================
# place.tcl : uoc_way electrical repair and legal placement
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/7_scan_stitch.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source flow/uoc_way/repair_cells.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Port buffers
# Every switching port gets a buffer of its own next to its pin, scan_en and
# test_mode included, since the layout constraints hold neither by case
# analysis. clk gets the root of the clock tree. The cell is named because
# buffer_ports would otherwise take the smallest SLVT buffer for all 1,900
# ports, where the chains are budgeted with RVT BUFx4.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Select chain port buffers in LVT
set block [ord::get_db_block]
set select_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match sel_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
      $inst swapMaster $select_buffer
    }
  }
}

# Select chain input buffers beside the SRAMs
# The legalizer would move the buffer of a pin in front of an SRAM to the
# nearest free row, below the SRAM and up to 20 um off the pin's line, and
# the select chain then misses its 150 ps feed-through bound by the detour.
# Each such buffer is put on its pin's line just past the SRAM, so that the
# wire crosses the SRAM straight on the pin's layer. The request and fill
# bus buffers stay where the legalizer puts them, to keep the SRAM pins clear.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match sel_*_in* [$bterm getName]]} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set pin   [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach box $srams {
    if {$pin_y < [$box yMin] || $pin_y > [$box yMax]} {
      continue
    }
    if {$pin_x > [$box xMin]} {
      continue
    }
    set x [$box xMax]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr moved
    break
  }
}
puts "place: $moved select chain input buffers put beside the SRAMs on their pins' lines"

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# The groups go to the densest 10 um bins of logic clear of the SRAMs and
# their halos, at least 25 um apart, so that every part of the logic has
# one within reach. They are dont_touch, and the flop's clock is tied low
# with its other inputs, so that it stays off the clock tree.
source flow/uoc_way/spares.tcl
set db   [ord::get_db]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin  [expr {round(10.0 * $dbu)}]
set gap  [expr {round(25.0 * $dbu)}]
set halo [expr {round(3.0 * $dbu)}]

set density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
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
  set clear [expr {$x1 - $x0 == $bin && $y1 - $y0 == $bin}]
  foreach box $srams {
    if {$x0 < [$box xMax] + $halo && $x1 > [$box xMin] - $halo &&
        $y0 < [$box yMax] + $halo && $y1 > [$box yMin] - $halo} {
      set clear 0
    }
  }
  if {$clear} {
    lappend bins [list $area [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}

set chosen {}
foreach candidate [lsort -integer -decreasing -index 0 $bins] {
  lassign $candidate - x y
  set near 0
  foreach centre $chosen {
    if {abs($x - [lindex $centre 0]) < $gap && abs($y - [lindex $centre 1]) < $gap} {
      set near 1
    }
  }
  if {!$near} {
    lappend chosen [list $x $y]
  }
  if {[llength $chosen] == $spare_groups} {
    break
  }
}
if {[llength $chosen] < $spare_groups} {
  error "spares: [llength $chosen] bins for $spare_groups groups"
}

set spare_cells 0
set row_height [[[$db findMaster $spare_tie] getSite] getHeight]
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $chosen $group] x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${group}_tie"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set index 0
  foreach {master_name count} $spare_group {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      $inst setLocation [expr {$x + ($index % 4) * round(0.54 * $dbu)}] [expr {$y + ($index / 4 + 1) * $row_height}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr index
    }
  }
  incr spare_cells [expr {$index + 1}]
  puts [format "place: spare group %d at (%.1f, %.1f) um" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect
puts "place: $spare_groups spare groups, $spare_cells cells"

# --------------------------------------------------------------------------
# Repair and legal placement
# --------------------------------------------------------------------------

# Slew, load and fanout
estimate_parasitics -placement
flow_repair_design_case_ports

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db  $build/8_place.odb
write_def $build/8_place.def
