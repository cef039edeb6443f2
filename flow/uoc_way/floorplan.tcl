# ==========================================================================
# floorplan.tcl : uoc_way outline, rows and tracks
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/lef.tcl
source flow/common/liberty.tcl
read_verilog $::env(NETLIST)
link_design uoc_way

# --------------------------------------------------------------------------
# Area of the netlist
# --------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
set cells      0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
  if {[string match DFFHQNx* [$master getName]]} {
    incr flops
  }
}

# Every plain flop of the netlist becomes a scan flop, the SRAM collar and
# observe flops included. Scan flops are wider, each chain ends in a lockup
# latch, and the spare groups come on top.
set scan_growth [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_R]] \
                     - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set lockup_area [master_area [$db findMaster DLLx1_ASAP7_75t_R]]

source flow/uoc_way/spares.tcl
set spare_area [master_area [$db findMaster $spare_tie]]
foreach {master_name count} $spare_group {
  set spare_area [expr {$spare_area + $count * [master_area [$db findMaster $master_name]]}]
}
set spare_area [expr {$spare_groups * $spare_area}]

set netlist_area $cell_area
set cell_area    [expr {$cell_area + $flops * $scan_growth + 8 * $lockup_area + $spare_area}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Core at 63% utilization with the SRAMs, 1:1.5 (width:height)
set utilization 0.63
set aspect      1.5
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Width in whole sites, height in an even number of rows, so that the
# mirrored copies of the south row keep their row pattern
set site       [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites      [expr {int(ceil(sqrt($core_area / $aspect) / $site_width))}]
set rows       [expr {2 * int(ceil($aspect * $sites * $site_width / $row_height / 2))}]

# A margin of 20 sites and 4 rows keeps the rails and straps off the pins
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
flow_align_tracks

puts [format "outline: %d cells, %d flops, cells %.1f um2 in the netlist" $cells $flops $netlist_area]
puts [format "outline: cells %.1f um2 with scan and %.1f um2 of spares, SRAMs %.1f um2" $cell_area $spare_area $macro_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, %.1f um2" $core_width $core_height \
        $die_width $die_height [expr {$die_width * $die_height}]]

write_db $build/1_floorplan.odb
