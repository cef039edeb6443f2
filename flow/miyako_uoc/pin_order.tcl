# ==========================================================================
# pin_order.tcl : writes the pin order file of miyako_uoc
# ==========================================================================

set flow_dir  [file dirname [info script]]
set pin_order $flow_dir/pin_order.csv
if {[info exists ::env(PIN_ORDER)]} {
  set pin_order $::env(PIN_ORDER)
}

source $flow_dir/../common/pin_order.tcl
read_db $::env(IN_DB)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set rows  [dict create]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc add_row {port edge layer group position} {
  global rows
  if {[dict exists $rows $port]} {
    error "pin order: $port placed twice"
  }
  dict set rows $port [dict create edge $edge layer $layer group $group order 0 position $position]
}

# Track positions of a horizontal layer, in database units
proc track_positions {layer_name} {
  global block tech
  return [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY]
}

# --------------------------------------------------------------------------
# Micro-op pins
# --------------------------------------------------------------------------

# Every micro-op bit stands at the height of the select pin that feeds it
# on one of the two east-most partitions, the north one for even bits and
# the south one for odd bits. Its row select then sits level with its pin,
# and only the other row's wire runs along the east column.
set north_east ""
set south_east ""
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "uoc_way"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
    if {$north_east eq "" || [$box xMax] > [[$north_east getBBox] xMax]} {
      set north_east $inst
    }
  } elseif {$south_east eq "" || [$box xMax] > [[$south_east getBBox] xMax]} {
    set south_east $inst
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^uop_([a-z]+)(\[(\d+)\])?$} $name -> field index bit]} {
    continue
  }
  if {$field in {hit valid}} {
    set partner sel_hit_out
    set bit [expr {$field eq "valid"}]
  } else {
    set partner "sel_${field}_out$index"
  }
  set iterm [[expr {$bit % 2 ? $south_east : $north_east}] findITerm $partner]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set box [$iterm getBBox]
  add_row $name east $layer uop [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# --------------------------------------------------------------------------
# Fetch pins
# --------------------------------------------------------------------------

# Lookup in the south part of the west edge, fill north of it. Each group
# is one run, bus after bus in ascending bit order from south to north:
# pin i stands near first + i * pitch, on M4 for even i and M6 for odd i,
# moved to the nearest track of its layer. Twice the pitch is a whole
# number of tracks on both layers, so each layer's pins form a regular run
# at twice the pitch.
set fetch_groups {
  lookup  26.652 1.056 {lookup_addr lookup_valid lookup_ready}
  fill   101.484 0.384 {fill_addr fill_valid fill_ready fill_end fill_count fill_eoi fill_offset fill_uop}
}
set fetch_layers {M4 M6}
set corner_clearance 2.0

set tracks [dict create]
foreach layer $fetch_layers {
  dict set tracks $layer [track_positions $layer]
}

set previous_last -1
foreach {group first pitch buses} $fetch_groups {
  foreach layer $fetch_layers {
    set positions [dict get $tracks $layer]
    set step [expr {[lindex $positions 1] - [lindex $positions 0]}]
    if {round(2 * $pitch * $dbu) % $step != 0} {
      error "pin order: $group pitch $pitch um is not half a whole number of $layer tracks"
    }
  }

  set ports {}
  foreach bus $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${bus}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    if {[llength $bits] == 0} {
      error "pin order: no port of bus $bus"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend ports [lindex $entry 1]
    }
  }

  set index 0
  foreach port $ports {
    set layer  [lindex $fetch_layers [expr {$index % 2}]]
    set target [expr {round(($first + $index * $pitch) * $dbu)}]
    set best ""
    foreach track [dict get $tracks $layer] {
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    add_row $port west $layer $group [um $best]
    incr index
  }

  # Clear of the corners and of the group below
  set low  [dict get [dict get $rows [lindex $ports 0]] position]
  set high [dict get [dict get $rows [lindex $ports end]] position]
  if {$low <= $previous_last || $low < [um [$die yMin]] + $corner_clearance || $high > [um [$die yMax]] - $corner_clearance} {
    error "pin order: $group group from $low to $high um overlaps a corner or the group below"
  }
  set previous_last $high
  puts [format "pin order: %-6s %3d pins from %.3f to %.3f um" $group [llength $ports] $low $high]
}

# Two tracks at least between pins of one layer on the west edge
foreach layer $fetch_layers {
  set positions {}
  dict for {port row} $rows {
    if {[dict get $row edge] eq "west" && [dict get $row layer] eq $layer} {
      lappend positions [dict get $row position]
    }
  }
  set sorted [lsort -real $positions]
  set step [um [expr {[lindex [dict get $tracks $layer] 1] - [lindex [dict get $tracks $layer] 0]}]]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    if {[lindex $sorted $index] - [lindex $sorted [expr {$index - 1}]] < 2 * $step - 0.0005} {
      error "pin order: $layer pins at [lindex $sorted $index] um closer than two tracks"
    }
  }
}

# --------------------------------------------------------------------------
# South edge
# --------------------------------------------------------------------------

# clk and rst_n sit below the centre vertical channel, where the clock
# trunk starts, on the M5 tracks nearest 0.96 um either side of its middle.
set rights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "uoc_way"} {
    dict set rights [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set lefts [lsort -integer [dict keys $rights]]
set middle [expr {[llength $lefts] / 2}]
set centre_x [expr {([dict get $rights [lindex $lefts [expr {$middle - 1}]]] + [lindex $lefts $middle]) / 2.0}]
set clock_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
proc nearest_track {tracks target} {
  set best ""
  foreach track $tracks {
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return $best
}
add_row clk   south M5 clock [um [nearest_track $clock_tracks [expr {$centre_x - 0.96 * $dbu}]]]
add_row rst_n south M5 clock [um [nearest_track $clock_tracks [expr {$centre_x + 0.96 * $dbu}]]]

# APB, TAP and scan keep the positions of the previous file, because the
# scan chains are stitched to them and the strip's placement follows them.
# None may come within 3 um of the clock pins.
set south 0
if {[file exists $pin_order]} {
  dict for {port row} [read_pin_order $pin_order] {
    if {[dict get $row edge] ne "south" || $port in {clk rst_n}} {
      continue
    }
    if {abs([dict get $row position] - [um $centre_x]) < 3.0} {
      error "pin order: $port at [dict get $row position] um stands within 3 um of the clock pins"
    }
    add_row $port south [dict get $row layer] [dict get $row group] [dict get $row position]
    incr south
  }
}
puts [format "pin order: clk and rst_n either side of %.3f um, %d other pins on the south edge kept from %s" \
  [um $centre_x] $south $pin_order]

# --------------------------------------------------------------------------
# File
# --------------------------------------------------------------------------

lassign [pin_order_mismatch $rows] missing unknown
if {[llength $missing] > 0 || [llength $unknown] > 0} {
  error "pin order: ports without a row: [lrange $missing 0 4], rows without a port: [lrange $unknown 0 4]"
}

set header "# ==========================================================================
# pin_order.csv : miyako_uoc pins by edge, layer and position
# ==========================================================================
# Generated by flow/miyako_uoc/pin_order.tcl (make pin-order-top) from the
# floorplan database build/miyako_uoc/1_floorplan.odb (tracks, the
# heights of the partitions' select pins from the partition's LEF and the
# centre channel for the clock pins) and the other south edge rows of the
# previous version of this file. Positions are in um along the edge (y on
# west and east, x on south), and order counts each group's pins on one
# edge from the south or west end.
"
write_pin_order $pin_order $header [number_pin_order $rows]
puts "pin order: [dict size $rows] rows in $pin_order"
