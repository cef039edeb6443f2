# ==========================================================================
# report.tcl : timing path summaries for layout reports
# ==========================================================================

# One line per worst path: slack, the arrival at its startpoint (input delay
# or clock to output), the cells after it and the rest of its delay split
# into cells and wires
proc report_path_summary {count} {
  puts [format "%9s %9s %6s %9s %9s  %s" slack start stages cells wires "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set points   [get_property $path_end points]
    set cells    0.0
    set wires    0.0
    set stages   0
    set previous ""
    foreach point $points {
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
          set cells [expr {$cells + $arrival - $previous}]
          incr stages
        } else {
          set wires [expr {$wires + $arrival - $previous}]
        }
      } else {
        set start $arrival
      }
      set previous $arrival
    }
    puts [format "%9.1f %9.1f %6d %9.1f %9.1f  %s -> %s" [get_property $path_end slack] $start $stages $cells $wires \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# Worst setup and hold slack at each corner loaded, by path group
proc report_corner_slacks {} {
  foreach corner_name [lmap scene [sta::scenes] {$scene name}] {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner_name -format end -group_path_count 1 -digits 1
    }
  }
}

# Cells of each threshold flavour, by library name, without fillers and taps
proc report_threshold_share {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(FILLER|TAPCELL)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt count} $counts {
    puts [format "threshold %-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $total)}]]
  }
}

# Clock arrival at the register and macro clock pins: least, mean and most
proc report_clock_latency_summary {} {
  foreach kind {registers macros} {
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set is_macro [get_property [get_cells -of_objects $pin] is_macro]
      if {($kind eq "macros") != $is_macro} {
        continue
      }
      # A spare flop's clock is tied, so it has no arrival to count
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e9} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set times [lsort -real $times]
    puts [format "clock latency at %-9s %5d pins  least %6.1f  mean %6.1f  most %6.1f  spread %5.1f" $kind \
            [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# Markers in a report of the router's checker
proc router_markers {report} {
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Worst slack, total negative slack and failing ends, with the paths from
# port to port (the feed-throughs' bounds) apart from the others
proc report_slack_by_kind {} {
  foreach delay {max min} {
    set figures [dict create]
    foreach kind {registers feed-through} {
      dict set figures $kind [list {} 0.0 0 0]
    }
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      set end   [get_property $path_end endpoint]
      set kind registers
      if {[get_property $start is_port] && [get_property $end is_port]} {
        set kind feed-through
      }
      lassign [dict get $figures $kind] worst total failing ends
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set figures $kind [list $worst $total $failing [incr ends]]
    }
    dict for {kind values} $figures {
      lassign $values worst total failing ends
      if {$ends > 0} {
        puts [format "%-5s %-12s worst %8.1f  total %10.1f  failing %5d of %5d" \
                [expr {$delay eq "max" ? "setup" : "hold"}] $kind $worst $total $failing $ends]
      }
    }
  }
}
