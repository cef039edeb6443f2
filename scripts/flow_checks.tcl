# ==========================================================================
# flow_checks.tcl : figures of a stage's database for the flow gate
# ==========================================================================

# Prints one "CHECK name value" line for each figure. scripts/flow_gate.py
# reads them, with the SDC warnings and check_setup lines of the same log.
#   ODB=... SDC=... STAGE=placed|routed [DRC_REPORT=...] [VIEWS=...]

source flow/common/liberty.tcl
if {[info exists ::env(VIEWS)]} {
  foreach view $::env(VIEWS) {
    read_liberty $view
  }
}
read_db $::env(ODB)

set stage $::env(STAGE)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Parasitics come first, because the port budgets and the feed-through
# bounds read the clock arrivals when the constraints are read.
set platform_dir $::env(PLATFORM_DIR)
if {$stage eq "routed"} {
  set ::clock_tree_built 1
  flow_extract $platform_dir/rcx_patterns.rules
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $::env(SDC)
puts "CHECK sdc_read 1"
# check_setup lists ports without a delay and endpoints without a check.
# An asynchronous input or crossing that a set_max_delay bounds has a path
# with a required time, so it is not counted; everything else is.
with_output_to_variable setup_text {check_setup -verbose}
puts $setup_text
set unconstrained 0
set unread_inputs 0
set spare_flops 0

# 1 for the clock pin of a dont_touch flop whose clock net a tie cell drives
proc spare_flop_clock {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst eq "NULL" || ![$inst isDoNotTouch]} { return 0 }
  set net [[$inst findITerm [file tail $name]] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set section ""
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match "  *" $line]} {
    continue
  }
  if {[string match "*input port* missing set_input_delay*" $section]} {
    with_output_to_variable path_text {report_checks -from [get_ports $name] -path_delay max -format end}
  } elseif {[string match "*output port* missing set_output_delay*" $section]} {
    with_output_to_variable path_text {report_checks -to [get_ports $name] -path_delay max -format end}
  } elseif {[string match "*unconstrained endpoint*" $section] && [llength [get_pins -quiet $name]] == 0} {
    # An input port listed as an endpoint drives nothing that is timed: its
    # port buffer has no load. Such unread inputs are counted apart; the
    # sign-off command's structure check allows them only by name.
    if {[llength [get_ports -quiet $name]] == 0} {
      error "check_setup lists $name, which is neither a pin nor a port"
    }
    puts "unread input: $name"
    incr unread_inputs
    continue
  } elseif {[string match "*unconstrained endpoint*" $section]} {
    with_output_to_variable path_text {report_checks -to [get_pins $name] -path_delay max -format end}
  } elseif {[string match "*unclocked register*" $section] && [spare_flop_clock $name]} {
    # Spare flops are kept off the clock tree: dont_touch, clock tied low
    puts "spare flop off the clock tree: $name"
    incr spare_flops
    continue
  } else {
    set path_text ""
  }
  if {![regexp {\(MET\)|\(VIOLATED\)} $path_text]} {
    puts "unconstrained: $section: $name"
    incr unconstrained
  }
}
puts "CHECK unconstrained $unconstrained"
puts "CHECK unread_inputs $unread_inputs"
puts "CHECK spare_flops_off_tree $spare_flops"
puts "CHECK check_setup_done 1"

# --------------------------------------------------------------------------
# Placement, macros and supplies
# --------------------------------------------------------------------------

set illegal 0
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  set illegal 1
}
puts "CHECK illegal_placement $illegal"

set outside_macros 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" ||
      [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside_macros
  }
}
puts "CHECK illegal_macros $outside_macros"

set unconnected_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected_supply
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "check_power_grid $net_name: $message"
    incr unconnected_supply
  }
}
puts "CHECK unconnected_supply $unconnected_supply"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

if {$stage eq "routed"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "CHECK unrouted_nets $unrouted"

  set violations 0
  set report [open $::env(DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  puts "CHECK router_drc $violations"

}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

puts "CHECK setup_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack -max])}]]"
puts "CHECK hold_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack -min])}]]"
puts "CHECK done 1"
