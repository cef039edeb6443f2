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

write_db $build/6_global_place.odb
