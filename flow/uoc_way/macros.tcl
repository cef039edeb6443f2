# ==========================================================================
# macros.tcl : SRAM placement, halos and well taps
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# --------------------------------------------------------------------------
# SRAMs by size
# --------------------------------------------------------------------------

set slot_rams {}
set side_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend slot_rams [$inst getName] }
    fakeram7_64x28  { lappend side_rams [$inst getName] }
  }
}
set slot_rams [lsort $slot_rams]
set side_rams [lsort $side_rams]
if {[llength $slot_rams] != 2 || [llength $side_rams] != 4} {
  error "expected two 64x256 and four 64x28 SRAMs, found [llength $slot_rams] and [llength $side_rams]"
}

set slot_master [$db findMaster fakeram7_64x256]
set side_master [$db findMaster fakeram7_64x28]
set slot_width  [um [$slot_master getWidth]]
set slot_height [um [$slot_master getHeight]]
set side_width  [um [$side_master getWidth]]
set side_height [um [$side_master getHeight]]

set site_width  [um [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getWidth]]
set row_height  [um [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getHeight]]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

# --------------------------------------------------------------------------
# Columns
# --------------------------------------------------------------------------

# At 63% utilization the core is too narrow for the two 64x256 side by side
# with a pin channel between them, so they stand in one column against the
# north and west edges, mirrored (MY) to face their pins east. The 64x28 form
# a second column in the north-east corner facing west. The logic lies
# between the two columns and along the south edge, and the chain buses
# cross the columns on M6.
set stack_gap [expr {2 * $row_height}]
if {2 * $slot_height + $stack_gap > $core_top - $core_bottom} {
  error [format "two 64x256 do not fit the core height of %.2f um" [expr {$core_top - $core_bottom}]]
}
set least_logic_width 10.0
if {$slot_width + $side_width + $least_logic_width > $core_right - $core_left} {
  error [format "the SRAM columns leave no room in the core width of %.2f um" [expr {$core_right - $core_left}]]
}

# place_macro moves a macro up onto the M4 tracks of its pins, so each y is
# taken down to a whole M4 pitch first, to keep the macros inside the core
set pitch [um [[[$db getTech] findLayer M4] getPitch]]
proc on_pitch {y} {
  global pitch
  expr {$pitch * floor($y / $pitch + 1e-6)}
}

set y $core_top
foreach name $slot_rams {
  set y [on_pitch [expr {$y - $slot_height}]]
  place_macro -macro_name $name -orientation MY -location [list $core_left $y]
  set y [expr {$y - $stack_gap}]
}

set y $core_top
foreach name $side_rams {
  set y [on_pitch [expr {$y - $side_height}]]
  place_macro -macro_name $name -orientation R0 -location [list [expr {$core_right - $side_width}] $y]
  set y [expr {$y - $stack_gap}]
}

foreach name [concat $slot_rams $side_rams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-36s %-3s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# --------------------------------------------------------------------------
# Halos
# --------------------------------------------------------------------------

# Rows keep 40 sites and 4 rows off each SRAM for pin access
set halo_x [expr {40 * $site_width}]
set halo_y [expr {4 * $row_height}]

# --------------------------------------------------------------------------
# Well taps
# --------------------------------------------------------------------------

# Every cell must lie within 30 um of a tap along both wells. The tap doubles
# as end cap, so the short rows beside the SRAMs get a tap at each end.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo_x -halo_width_y $halo_y

write_db $build/2_macros.odb
