# ==========================================================================
# check_layout.tcl : floorplan, pin, macro and scan targets
# ==========================================================================

# Reads a placed or routed DEF and holds it, with the flow's settings, to
# the floorplan and scan targets of the specification and to the level's
# pin order. Run in OpenROAD:
#   LEVEL=uoc_way DEF=... FLOW_DIR=flow/uoc_way PIN_ORDER=flow/uoc_way/pin_order.csv \
#     openroad -exit scripts/check_layout.tcl
# Every failed target prints a FAIL line, and the script exits 1 if any does.

set level    $::env(LEVEL)
set def_file $::env(DEF)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set chains_per_level   8
set chain_spread_max   0.02
set channel_max_um     12.0
set partition_aspect   1.5
set aspect_tolerance   0.02
set top_aspect         1.5
set top_aspect_span    0.15
set util_low           0.58
set util_high          0.72
set top_util_high      0.72
set west_column_um     26.0
set east_column_um     17.5
set column_tolerance   1.0
set top_layer          [dict create uoc_way M6 miyako_uoc M7]
set spare_groups       [dict create uoc_way 4 miyako_uoc 24]
set scanned_syncs      [dict create uoc_way 0 miyako_uoc 9]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$sram.lef
}
if {$level eq "miyako_uoc"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $def_file

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0
set passes   0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc result {ok name detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL %-28s %s" $name $detail]
  }
}

set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

if {$level eq "uoc_way"} {
  set aspect [expr {$die_h / $die_w}]
  result [expr {abs($aspect - $partition_aspect) <= $aspect_tolerance}] aspect \
    [format "height/width %.3f, target %.2f" $aspect $partition_aspect]
} else {
  set aspect [expr {$die_w / $die_h}]
  result [expr {abs($aspect - $top_aspect) <= $top_aspect_span}] aspect \
    [format "width/height %.3f, target about %.2f" $aspect $top_aspect]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "FILL*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "uoc_way"} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  result [expr {$utilization >= $util_low && $utilization <= $util_high}] utilization \
    [format "%.1f%% of the core, cells and macros" [expr {100 * $utilization}]]
} else {
  # The top's own cells fill the core outside the partitions: the columns,
  # the channels and the strip. The placer's target density is 72%, so the
  # cells must leave room under it.
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  result [expr {$utilization <= $top_util_high}] utilization \
    [format "%.1f%% of the core outside the partitions, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $top_util_high}]]
}

# Low-threshold share of the standard cells, fill and taps aside
set slvt_share_max 0.32
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILL|DECAP|TAP)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {double($slvt_cells) / max(1, $logic_cells)}]
result [expr {$slvt_share <= $slvt_share_max}] slvt_share \
  [format "%.1f%% of %d cells" [expr {100 * $slvt_share}] $logic_cells]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {abs($x0 - $die_x0) < 0.01} { return west }
  if {abs($x1 - $die_x1) < 0.01} { return east }
  if {abs($y0 - $die_y0) < 0.01} { return south }
  if {abs($y1 - $die_y1) < 0.01} { return north }
  return inside
}

proc expected_side {level name} {
  if {$level eq "uoc_way"} {
    if {[regexp {^(req|wr|sel)_.*_in(\[|$)} $name]} { return west }
    if {[regexp {^(req|wr|sel)_.*_out(\[|$)} $name]} { return east }
    return south
  }
  if {[regexp {^(lookup|fill)_} $name]} { return west }
  if {[regexp {^uop_} $name]} { return east }
  return south
}

set misplaced {}
set unplaced  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set side [pin_side $bterm]
  if {$side ne [expected_side $level $name]} {
    lappend misplaced "$name:$side"
  }
}
result [expr {[llength $unplaced] == 0}] pins_placed "[llength $unplaced] without a pin [lrange $unplaced 0 4]"
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"

if {$level eq "uoc_way"} {
  set unaligned {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^((req|wr|sel)_.*)_in(\[.*\])?$} $name -> stem -> index]} {
      continue
    }
    set partner [$block findBTerm "${stem}_out$index"]
    if {$partner eq "NULL"} {
      lappend unaligned "$name:no_partner"
      continue
    }
    set y_in  [[[lindex [$bterm getBPins] 0] getBBox] yMin]
    set y_out [[[lindex [$partner getBPins] 0] getBBox] yMin]
    if {$y_in != $y_out} {
      lappend unaligned $name
    }
  }
  result [expr {[llength $unaligned] == 0}] pin_alignment "[llength $unaligned] chain bits with in and out at different y [lrange $unaligned 0 4]"
}

# --------------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------------

# Every pin on the edge, layer and position of its row in the level's pin
# order file, within 1 nm along the edge, and a pin for every row
set position_tolerance 0.001
source [file dirname [info script]]/../flow/common/pin_order.tcl

if {![info exists ::env(PIN_ORDER)]} {
  result 0 pin_order "no pin order file given (PIN_ORDER)"
} elseif {[catch {read_pin_order $::env(PIN_ORDER)} pin_rows]} {
  result 0 pin_order "unreadable: $pin_rows"
} else {
  set moved {}
  set no_row {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pin_rows $name]} {
      lappend no_row $name
      continue
    }
    set row [dict get $pin_rows $name]
    if {[llength [$bterm getBPins]] != 1} {
      lappend moved "$name:[llength [$bterm getBPins]]_pins"
      continue
    }
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set side  [pin_side $bterm]
    if {$side in {west east}} {
      set position [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    } else {
      set position [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    }
    if {$side ne [dict get $row edge] || $layer ne [dict get $row layer] ||
        abs($position - [dict get $row position]) > $position_tolerance + 1e-6} {
      lappend moved [format "%s:%s/%s/%.3f,file:%s/%s/%.3f" $name $side $layer $position \
        [dict get $row edge] [dict get $row layer] [dict get $row position]]
    }
  }
  set no_port {}
  foreach port [dict keys $pin_rows] {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend no_port $port
    }
  }
  result [expr {[llength $moved] == 0}] pin_order \
    "[llength $moved] of [dict size $pin_rows] pins off their row [lrange $moved 0 2]"
  result [expr {[llength $no_row] == 0 && [llength $no_port] == 0}] pin_order_rows \
    "[llength $no_row] pins without a row [lrange $no_row 0 4], [llength $no_port] rows without a pin [lrange $no_port 0 4]"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# A macro's pins must face the middle of the core, so that its pin wires
# leave towards the logic.
set core_mid_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set badly_placed {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend badly_placed "[$inst getName]:unplaced"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend badly_placed "[$inst getName]:outside_core"
  }
}
result [expr {[llength $badly_placed] == 0}] macros_inside "[llength $macros] macros, faults [lrange $badly_placed 0 4]"

if {$level eq "uoc_way"} {
  set facing_out {}
  foreach inst $macros {
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      incr pins
    }
    set pin_x [expr {$pin_x / $pins}]
    set box [$inst getBBox]
    set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {($pin_x - $centre_x) * ($core_mid_x - $centre_x) < 0} {
      lappend facing_out [$inst getName]
    }
  }
  result [expr {[llength $facing_out] == 0}] macro_orientation "[llength $facing_out] macros with pins facing the outline [lrange $facing_out 0 2]"

  # Keep-out: no logic cell closer to a macro than one row
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      set keep [expr {round($row_height * $dbu)}]
      if {[$cell xMax] > [$box xMin] - $keep && [$cell xMin] < [$box xMax] + $keep &&
          [$cell yMax] > [$box yMin] - $keep && [$cell yMin] < [$box yMax] + $keep} {
        incr intruders
        break
      }
    }
  }
  result [expr {$intruders == 0}] macro_keepout "$intruders logic cells within one row of a macro"
}

# --------------------------------------------------------------------------
# Partitions and channels (top level)
# --------------------------------------------------------------------------

if {$level eq "miyako_uoc"} {
  set rows [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "uoc_way"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
  }
  set row_keys [lsort -integer [dict keys $rows]]
  result [expr {[llength $row_keys] == 2}] partition_rows "[llength $row_keys] rows of partitions"

  set wrong_orient {}
  set gaps {}
  set west_gap {}
  set east_gap {}
  foreach key $row_keys orient {MX R0} {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $key]]
    foreach inst $row {
      if {[$inst getOrient] ne $orient} {
        lappend wrong_orient "[$inst getName]:[$inst getOrient]"
      }
    }
    lappend west_gap [expr {[um [[[lindex $row 0] getBBox] xMin]] - $die_x0}]
    lappend east_gap [expr {$die_x1 - [um [[[lindex $row end] getBBox] xMax]]}]
    for {set index 1} {$index < [llength $row]} {incr index} {
      lappend gaps [expr {[um [[[lindex $row $index] getBBox] xMin]] - [um [[[lindex $row [expr {$index - 1}]] getBBox] xMax]]}]
    }
  }
  result [expr {[llength $wrong_orient] == 0}] partition_orientation "north row R0, south row MX, faults [lrange $wrong_orient 0 3]"

  if {[llength $row_keys] == 2} {
    set south [dict get $rows [lindex $row_keys 0]]
    set north [dict get $rows [lindex $row_keys 1]]
    lappend gaps [expr {[um [[[lindex $north 0] getBBox] yMin]] - [um [[[lindex $south 0] getBBox] yMax]]}]
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  result [expr {$widest <= $channel_max_um + 0.001}] channel_width [format "widest channel %.2f um of %d" $widest [llength $gaps]]

  set west_max [tcl::mathfunc::max {*}$west_gap]
  set east_max [tcl::mathfunc::max {*}$east_gap]
  result [expr {abs($west_max - $west_column_um) <= $column_tolerance}] west_column [format "%.2f um" $west_max]
  result [expr {abs($east_max - $east_column_um) <= $column_tolerance}] east_column [format "%.2f um" $east_max]

  # Plain channels: only repeaters between the partitions
  set channel_logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(BUF|INV|HB|TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach key $row_keys {
      set row [dict get $rows $key]
      set first [lindex [lsort -integer [lmap inst_row $row {[$inst_row getBBox] xMin}]] 0]
      set last  [lindex [lsort -integer [lmap inst_row $row {[$inst_row getBBox] xMax}]] end]
      set bottom [[[lindex $row 0] getBBox] yMin]
      set top    [[[lindex $row 0] getBBox] yMax]
      if {$x > $first && $x < $last && $y > $bottom && $y < $top} {
        incr channel_logic
        break
      }
    }
  }
  result [expr {$channel_logic == 0}] plain_channels "$channel_logic logic cells between the partitions of a row"
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Next element of chain i on a net: scan_out[i], the SI pin of a scan flop
# or the D pin of a lockup latch, found directly or behind repair buffers
# and inverters (up to 16 on one hop: hold repair strings them on the long
# hops between the partitions). Returns END, {instance output_pin} or an
# empty list.
proc chain_next {net index depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      return END
    }
  }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDFH*" $cell] && $pin eq "SI"} {
      return [list [$iterm getInst] QN]
    }
    if {[string match "DLL*" $cell] && $pin eq "D"} {
      return [list [$iterm getInst] Q]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell] && [[$iterm getMTerm] getName] eq "A"} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        set found [chain_next $out $index [expr {$depth - 1}]]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}

# Follows chain i from scan_in[i] to scan_out[i], counting the scan flops,
# and keeps their names in order in chain_flops
proc chain_length {index} {
  global chain_flops
  set chain_flops {}
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return -1
  }
  set net [$port getNet]
  set flops 0
  set seen [dict create]
  while {1} {
    set found [chain_next $net $index 16]
    if {$found eq "END"} {
      return $flops
    }
    if {$found eq {}} {
      return -2
    }
    lassign $found inst out_pin
    if {[dict exists $seen [$inst getName]]} {
      return -3
    }
    dict set seen [$inst getName] 1
    if {$out_pin eq "QN"} {
      incr flops
      lappend chain_flops [$inst getName]
    }
    set net [[$inst findITerm $out_pin] getNet]
    if {$net eq "NULL"} {
      return -4
    }
  }
}

set lengths {}
set broken {}
set sequences {}
for {set index 0} {$index < $chains_per_level} {incr index} {
  set length [chain_length $index]
  if {$length <= 0} {
    lappend broken "$index:$length"
  } else {
    lappend lengths $length
    lappend sequences $chain_flops
  }
}
result [expr {[llength $broken] == 0}] scan_chains "[llength $lengths] of $chains_per_level chains traced, broken [lrange $broken 0 4]"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {double($longest - $shortest) / $longest}]
  result [expr {$spread <= $chain_spread_max}] scan_balance [format "lengths %d to %d, spread %.2f%%" $shortest $longest [expr {100 * $spread}]]
}

# A scanned synchronizer's first stage must feed its own second stage next
# in the chain, so that no chain ends on it and it drives nothing else
set paired 0
set unpaired {}
foreach sequence $sequences {
  foreach name $sequence next [lrange $sequence 1 end] {
    if {![regexp {^(u_\w+_sync)\.sampled(?![A-Za-z0-9])} $name -> synchronizer]} {
      continue
    }
    if {[regexp {^(u_\w+_sync)\.q(?![A-Za-z0-9])} $next -> second] && $second eq $synchronizer} {
      incr paired
    } else {
      lappend unpaired "$synchronizer:next=$next"
    }
  }
}
set syncs_expected [dict get $scanned_syncs $level]
result [expr {[llength $unpaired] == 0 && $paired == $syncs_expected}] scan_synchronizers \
  "$paired of $syncs_expected scanned synchronizers chained first stage to second, faults [lrange $unpaired 0 2]"

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Each group has its own tie cell, which drives every input of the group and
# nothing else, and its cells stay within half a 20 um placement bin of it
set groups 0
set faulty {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} {
    continue
  }
  incr groups
  set net [[$inst findITerm L] getNet]
  set tie [$inst getBBox]
  set members 0
  foreach iterm [$net getITerms] {
    set member [$iterm getInst]
    if {$member eq $inst} {
      continue
    }
    set box [$member getBBox]
    if {![string match "spare_${group}_*" [$member getName]] ||
        abs([$box xMin] - [$tie xMin]) + abs([$box yMin] - [$tie yMin]) > 10.0 * $dbu} {
      if {"[$inst getName]:[$member getName]" ni $faulty} {
        lappend faulty "[$inst getName]:[$member getName]"
      }
    }
    incr members
  }
  if {$members == 0} {
    lappend faulty "[$inst getName]:no_load"
  }
}
set groups_expected [dict get $spare_groups $level]
result [expr {$groups == $groups_expected && [llength $faulty] == 0}] spare_groups \
  "$groups groups of $groups_expected, faults [lrange $faulty 0 2]"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# The flow's signal layer range and any routed wire above the level's top
set expected_top [dict get $top_layer $level]
set settings 0
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {match range} [regexp -all -inline {set_routing_layers\s+-signal\s+(\S+)} $text] {
    incr settings
    if {![string match "*-$expected_top" $range]} {
      result 0 routing_layers "$script sets signal layers $range, top $expected_top"
    }
  }
}
result [expr {$settings > 0}] routing_settings "$settings set_routing_layers commands in $flow_dir"

# Routed signal wires, read from the NETS section of the DEF
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $expected_top] getRoutingLevel]
set high_wires 0
set in_nets 0
set def_channel [open $def_file]
while {[gets $def_channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)} $line] {
      if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_routing} {
        incr high_wires
      }
    }
  }
}
close $def_channel
result [expr {$high_wires == 0}] routed_layers "$high_wires signal wire segments above $expected_top"

puts [format "%d passed, %d failed" $passes $failures]
if {$failures > 0} {
  exit 1
}
