# ==========================================================================
# pin_order.tcl : reading and writing a level's pin order file
# ==========================================================================

set pin_order_columns {port edge layer group order position}

# Rows of a pin order file, as a dict from port to a dict of the other
# columns. Lines that start with # are comments, and the first other line
# must name the columns. Any row that does not parse, repeats a port or
# names an unknown edge or layer is an error, so that no port is skipped.
proc read_pin_order {path} {
  global pin_order_columns
  set tech [ord::get_db_tech]
  set channel [open $path]
  set rows [dict create]
  set header ""
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      if {$header ne $pin_order_columns} {
        close $channel
        error "$path:$line_number: columns '$line', expected '[join $pin_order_columns ,]'"
      }
      continue
    }
    if {[llength $fields] != [llength $pin_order_columns]} {
      close $channel
      error "$path:$line_number: [llength $fields] fields in '$line'"
    }
    lassign $fields port edge layer group order position
    if {[dict exists $rows $port]} {
      close $channel
      error "$path:$line_number: second row for $port"
    }
    if {$edge ni {west east south north}} {
      close $channel
      error "$path:$line_number: unknown edge '$edge'"
    }
    if {[$tech findLayer $layer] eq "NULL"} {
      close $channel
      error "$path:$line_number: unknown layer '$layer'"
    }
    if {![string is integer -strict $order] || ![string is double -strict $position]} {
      close $channel
      error "$path:$line_number: order '$order' or position '$position' is not a number"
    }
    dict set rows $port [dict create edge $edge layer $layer group $group order $order position $position]
  }
  close $channel
  if {$header eq ""} {
    error "$path: no column line"
  }
  return $rows
}

# Signal ports of the block that have no row, and rows that name no port
proc pin_order_mismatch {rows} {
  set block [ord::get_db_block]
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $rows [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  set unknown {}
  foreach port [dict keys $rows] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      lappend unknown $port
    }
  }
  return [list $missing $unknown]
}

# Pins of one edge, laid out from the south or west end: every row's order
# is its index within its group along the edge
proc number_pin_order {rows} {
  set groups [dict create]
  dict for {port row} $rows {
    dict lappend groups "[dict get $row edge] [dict get $row group]" [list $port [dict get $row position]]
  }
  dict for {key members} $groups {
    set order 0
    foreach member [lsort -real -index 1 $members] {
      dict set rows [lindex $member 0] order $order
      incr order
    }
  }
  return $rows
}

# Writes the rows, edge by edge and along each edge, under a header
proc write_pin_order {path header rows} {
  global pin_order_columns
  set lines {}
  dict for {port row} $rows {
    lappend lines [list [lsearch {west south east north} [dict get $row edge]] [dict get $row position] $port $row]
  }
  set channel [open $path w]
  puts -nonewline $channel $header
  puts $channel [join $pin_order_columns ,]
  foreach line [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $lines]]] {
    lassign $line - - port row
    puts $channel [join [list $port [dict get $row edge] [dict get $row layer] [dict get $row group] \
      [dict get $row order] [format %.3f [dict get $row position]]] ,]
  }
  close $channel
}

# Places a port on the die edge of its row, on its layer at its position
proc place_ordered_pin {port row} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set position [dict get $row position]
  switch [dict get $row edge] {
    west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
    east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
    north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
  }
  place_pin -pin_name $port -layer [dict get $row layer] -location $location -force_to_die_boundary
}
