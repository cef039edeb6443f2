# ==========================================================================
# global_place.tcl : uoc_way timing-driven global placement
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/5_scan_swap.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Target density: the cells' share of the rows left beside the SRAMs, plus
# ten points for the clock tree and repair. Each SRAM input will need about
# five hold buffers after the tree; below a density of 0.5 every bin beside
# the SRAM pins keeps at least half its room for them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.9, $cell_area / $row_area + 0.10)}]
puts [format "global placement: cells fill %.1f%% of the rows, target density %.2f" \
        [expr {100 * $cell_area / $row_area}] $density]
if {$density > 0.5} {
  puts "global placement: density over 0.5 leaves the SRAM pins short of room for hold buffers"
}

# Clocks stay ideal until the clock tree is built
global_placement -timing_driven -density $density

# --------------------------------------------------------------------------
# Collar and observe flops beside their SRAM pins
# --------------------------------------------------------------------------

# Each collar flop stands in for its SRAM's read data in test mode, so it
# goes in front of the pair of pins that it joins (wd_in and rd_out of its
# bit). Each observe flop goes in front of the address or enable pin on its
# D net that lies nearest the net's driver, looking behind the buffers that
# the placer may have put on that net. The flops fill the rows from the
# first column past the SRAM's halo and are legalized with the rest, and
# the chains are stitched afterwards in that order. Instance names keep the
# escaped brackets of the netlist.
set db          [ord::get_db]
set site        [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height  [$site getHeight]
set core        [$block getCoreArea]
set halo_x      [expr {40 * [$site getWidth]}]
set flop_width  [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM pins on a net, or behind the buffers that the placer put on it
proc sram_pins {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend pins $iterm
    } elseif {$depth > 0 && [$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[sram_pins [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $pins
}

set taken [dict create]
proc put_beside_sram {flop sram pin_y} {
  global core row_height halo_x flop_width taken
  set box [$sram getBBox]
  lassign [centre $box] sram_x -
  set row [expr {int(($pin_y - [$core yMin]) / $row_height)}]
  set key [list [$sram getName] $row]
  set column [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
  dict set taken $key [expr {$column + 1}]

  # The pins face the logic, on the SRAM's edge nearer the core's middle
  set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
  if {$sram_x < $core_x} {
    set x [expr {[$box xMax] + $halo_x + $column * $flop_width}]
  } else {
    set x [expr {[$box xMin] - $halo_x - ($column + 1) * $flop_width}]
  }
  $flop setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $flop setPlacementStatus PLACED
}

set collar_flops  0
set observe_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\.u_collar\.collar_q\\?\[(\d+)\\?\]} $name -> wrapper bit]} {
    set sram [$block findInst "$wrapper.u_macro"]
    if {$sram eq "NULL"} {
      error "collar flop $name has no SRAM $wrapper.u_macro"
    }
    set write_y [lindex [centre [[$sram findITerm "wd_in\[$bit\]"] getBBox]] 1]
    set read_y  [lindex [centre [[$sram findITerm "rd_out\[$bit\]"] getBBox]] 1]
    put_beside_sram $inst $sram [expr {($write_y + $read_y) / 2}]
    incr collar_flops
  } elseif {[string match u_test.observe_q* $name]} {
    set net [[$inst findITerm D] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [centre [[$iterm getInst] getBBox]]
      }
    }
    set best ""
    set best_distance 0
    foreach iterm [sram_pins $net 3] {
      lassign [centre [$iterm getBBox]] pin_x pin_y
      set distance [expr {$driver eq "" ? 0 : abs($pin_x - [lindex $driver 0]) + abs($pin_y - [lindex $driver 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list [$iterm getInst] $pin_y]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "observe flop $name reaches no SRAM pin"
    }
    put_beside_sram $inst {*}$best
    incr observe_flops
  }
}
puts "global placement: $collar_flops collar flops and $observe_flops observe flops put beside their SRAM pins"

write_db $build/6_global_place.odb
