# ==========================================================================
# cts.tcl : uoc_way clock tree with the SRAM clock pins
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/8_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source flow/uoc_way/repair_cells.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# The platform prices clock wires at 51 ohm/um; the trunks run on M5 (19)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which reaches them far
# ahead of the registers. The six SRAM clock pins are taken off before the
# tree is built and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The four clock gates stay in the tree and are balanced with it
flow_clock_tree BUFx12f_ASAP7_75t_L {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 20
report_cts

# --------------------------------------------------------------------------
# SRAM clock pins on the register tree
# --------------------------------------------------------------------------

# Output net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Driver of a net, or the empty string for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A clock buffer whose chain of buffers reaches clk with no clock gate
proc ungated {inst} {
  while {$inst ne ""} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set inst [net_driver $net]
  }
  return 0
}

# Leaf buffers of the ungated tree, which drive register clock pins
proc drives_registers {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[drives_registers $inst] && [ungated $inst]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "no leaf of the ungated clock tree"
}

# Each SRAM gets a buffer of its own beside its clock pin, on the same net
# as the nearest leaf buffer, so that it stands at the leaves' level
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest  ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $leaf_distance < $distance} {
      set nearest  $leaf
      set distance $leaf_distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  set net    [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # One micron off the SRAM edge that holds the pin
  set sram_box [[$pin getInst] getBBox]
  if {$x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set buffer_x [expr {$x + $dbu}]
  } else {
    set buffer_x [expr {$x - $dbu - [$buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-30s on %s beside %s, %.1f um away" [[$pin getInst] getName] \
          [$parent getName] [$nearest getName] [expr {double($distance) / $dbu}]]
  incr index
}
global_connect

# Even out the tree with the SRAM branches in it
detailed_placement
estimate_parasitics -placement
flow_even_clock_tree
detailed_placement

write_db $build/9_cts.odb
