# ==========================================================================
# pin_order.tcl : writes the pin order file of uoc_way
# ==========================================================================

set build build/uoc_way
set pin_order flow/uoc_way/pin_order.csv
if {[info exists ::env(PIN_ORDER)]} {
  set pin_order $::env(PIN_ORDER)
}

source flow/common/pin_order.tcl
read_db $build/3_pdn.odb

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Stretches of a layer that the supply straps cover, as {low high} in
# microns across the layer's direction, widened by a clearance
proc strap_spans {layer_name clearance} {
  global block
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          lappend spans [list [expr {[um [$box yMin]] - $clearance}] [expr {[um [$box yMax]] + $clearance}]]
        } else {
          lappend spans [list [expr {[um [$box xMin]] - $clearance}] [expr {[um [$box xMax]] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

proc in_spans {value spans} {
  foreach span $spans {
    if {$value >= [lindex $span 0] && $value <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Track positions of a layer in microns, every step-th track
proc tracks {layer_name step} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set result {}
  set index 0
  foreach position $positions {
    if {$index % $step == 0} {
      lappend result [um $position]
    }
    incr index
  }
  return $result
}

set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]
set rows [dict create]

proc add_row {port edge layer group position} {
  global rows
  dict set rows $port [dict create edge $edge layer $layer group $group order 0 position $position]
}

# --------------------------------------------------------------------------
# Chain buses
# --------------------------------------------------------------------------

# Each bit's NAME_in and NAME_out share one y, so that the copies in a row
# meet pin to pin across the channel. Ordered north to south: request,
# fill bus, select chain, bit by bit.
set chain_bits {}
foreach prefix {req wr sel} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^(${prefix}_\\w+)_in(\\\[(\\d+)\\\])?\$" [$bterm getName] -> bus - bit]} {
      if {$bit eq ""} {
        set bit 0
      }
      lappend bits [list $bus $bit [$bterm getName]]
    }
  }
  foreach entry [lsort -index 0 [lsort -index 1 -integer -decreasing $bits]] {
    lappend chain_bits [lindex $entry 2]
  }
}

# Slots on every M6 track, clear of the M6 straps and 2 um from the die
# corners. The chain pins use M6 alone: the south row of the top is placed
# mirrored (MX), and with the kit's track offsets (M4 at 12 nm on 48, M6 at
# 16 nm on 64) no partition origin puts mirrored pins on the top's M4 and
# M6 tracks at once, since the two conditions differ by 8 nm modulo 16. On
# one layer, an origin exists for each orientation.
set m6_straps [strap_spans M6 0.1]
set slots {}
foreach y [tracks M6 1] {
  if {$y > $die_bottom + 2 && $y < $die_top - 2 && ![in_spans $y $m6_straps]} {
    lappend slots [list $y M6]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]

set bit_count  [llength $chain_bits]
set slot_count [llength $slots]
if {$slot_count < $bit_count} {
  error "$bit_count chain bits for $slot_count pin slots"
}
puts "pin order: $bit_count chain bits per edge over $slot_count slots"

# Spread the bits evenly over the slots
for {set index 0} {$index < $bit_count} {incr index} {
  set slot  [lindex $slots [expr {int(round(double($index) * ($slot_count - 1) / max(1, $bit_count - 1)))}]]
  set y     [lindex $slot 0]
  set layer [lindex $slot 1]
  set west  [lindex $chain_bits $index]
  regsub {_in(\[|$)} $west {_out\1} east
  set group [lindex [split $west _] 0]
  add_row $west west $layer $group $y
  add_row $east east $layer $group $y
}

# --------------------------------------------------------------------------
# Control edge
# --------------------------------------------------------------------------

# South edge on M5, clear of the M5 straps. clk sits at the centre below the
# clock tree's entry, the other control pins beside it, and the scan pins of
# chain i under the i-th eighth of the core, where the chain is stitched.
set m5_straps [strap_spans M5 0.1]
set free_x {}
foreach x [tracks M5 2] {
  if {$x > $die_left + 2 && $x < $die_right - 2 && ![in_spans $x $m5_straps]} {
    lappend free_x $x
  }
}

proc take_slot {target} {
  global free_x
  set best -1
  set index 0
  foreach x $free_x {
    if {$best < 0 || abs($x - $target) < abs([lindex $free_x $best] - $target)} {
      set best $index
    }
    incr index
  }
  set x [lindex $free_x $best]
  set free_x [lreplace $free_x $best $best]
  return $x
}

set core       [$block getCoreArea]
set core_left  [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_left}]
set centre_x   [expr {($die_left + $die_right) / 2}]

add_row clk south M5 control [take_slot $centre_x]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set strip [expr {$core_width / max(1, $chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip_left [expr {$core_left + $chain * $strip}]
  add_row "scan_in\[$chain\]" south M5 scan [take_slot [expr {$strip_left + $strip / 4}]]
  add_row "scan_out\[$chain\]" south M5 scan [take_slot [expr {$strip_left + 3 * $strip / 4}]]
}

set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(req|wr|sel)_} $name] || [regexp {^scan_(in|out)\[} $name] || $name eq "clk"} {
    continue
  }
  lappend others $name
}
set offset 0.96
set side   1
foreach name [lsort $others] {
  add_row $name south M5 control [take_slot [expr {$centre_x + $side * $offset}]]
  if {$side < 0} {
    set offset [expr {$offset + 0.96}]
  }
  set side [expr {-$side}]
}
puts "pin order: [expr {2 * $chains + [llength $others] + 1}] control pins on the south edge"

# --------------------------------------------------------------------------
# File
# --------------------------------------------------------------------------

lassign [pin_order_mismatch $rows] missing unknown
if {[llength $missing] > 0 || [llength $unknown] > 0} {
  error "ports without a row: [lrange $missing 0 4], rows without a port: [lrange $unknown 0 4]"
}

set header "# ==========================================================================
# pin_order.csv : uoc_way pins by edge, layer and position
# ==========================================================================
# Generated by flow/uoc_way/pin_order.tcl (make pin-order-way) from the
# tracks and supply straps of build/uoc_way/3_pdn.odb. Positions are in um
# along the edge (y on west and east, x on south), and order counts each
# group's pins on one edge from the south or west end.
"
write_pin_order $pin_order $header [number_pin_order $rows]
puts "pin order: [dict size $rows] rows in $pin_order"
