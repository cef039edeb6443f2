# ==========================================================================
# scan.tcl : scan flop swap and stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# Replaces every DFFHQNx<n> by SDFHx<n> of the same threshold, keeping the
# instance name and its CLK, D and QN nets, and ties SE to the scan enable
# port. SI stays open until the chains are stitched. Both cells give
# QN = !D in functional operation.
proc scan_swap_flops {enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# Net on an output pin, made if the pin drives nothing yet
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with the buffers and tie cells that
# drove it alone, back to the first net that still has other loads
proc scan_prune_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_prune_net $input
    }
  }
}

# Gives a port a net of its own. The scan outputs come tied low from
# synthesis; that tie and its port buffers are removed.
proc scan_free_port {bterm} {
  set block [ord::get_db_block]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_prune_net $old
  }
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
  }
  $bterm connect $net
  return $net
}

# Splits the placed scan flops into equal chains by x, and orders each chain
# north along the west half of its strip and back south along the east half,
# so that it starts and ends at the south edge. Chain i runs from port
# scan_in[i] to scan_out[i], through a lockup latch (transparent while the
# clock is low) behind its last flop, on that flop's clock.
proc scan_stitch_chains {chains lockup_master} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set lockup [$db findMaster $lockup_master]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
    set length 0
    set wire   0
    set previous {}
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [scan_output_net [$inst findITerm QN]]
      if {$previous ne ""} {
        set wire [expr {$wire + abs([lindex $entry 1] - [lindex $previous 1]) + abs([lindex $entry 2] - [lindex $previous 2])}]
      }
      set previous $entry
      incr length
    }

    set tail  [lindex $previous 0]
    set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    [$latch findITerm Q] connect [scan_free_port [$block findBTerm "scan_out\[$chain\]"]]
    $latch setLocation [lindex $previous 1] [lindex $previous 2]
    $latch setPlacementStatus PLACED

    puts [format "scan: chain %d  %4d flops  %8.1f um  %s .. %s" $chain $length \
            [expr {double($wire) / $dbu}] [[lindex $order 0 0] getName] [$tail getName]]
  }
  global_connect
}
