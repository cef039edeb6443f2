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
# Every switching port gets a buffer of its own next to its pin. buffer_ports
# skips inputs under case analysis, so scan_en, held at 0 in the functional
# SDC, gets its buffer by hand. clk gets the root of the clock tree. The cell
# is named because buffer_ports would otherwise take the smallest SLVT buffer
# for all 1,900 ports, where the chains are budgeted with RVT BUFx4.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set scan_enable [get_nets -of_objects [get_ports scan_en]]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $scan_enable \
  -buffer_name scan_en_port -net_name scan_en_tree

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

# Slew, load and fanout, with inputs under case analysis buffered too, so
# that scan_en gets its buffer tree.
estimate_parasitics -placement
flow_repair_design_case_ports

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db  $build/8_place.odb
write_def $build/8_place.def
