# ==========================================================================
# flat_timing.tcl : timing across the top and its partitions, flat
# ==========================================================================
#
# Reads the routed netlists of both levels, each with its own extracted
# parasitics (the partition's once for each copy), and times the whole
# design with the top's constraints of one mode at one corner. Every path
# through a partition's edge is then timed cell by cell, not by the
# partition's timing view. It also measures the clock insertion delay of
# each clock of the mode from its pin to every register and SRAM clock pin
# that it reaches across the hierarchy, with the SDC's derates, and the
# spread of those arrivals.
#
# It runs in OpenSTA (sta), which keeps the partitions as instances of
# the hierarchy, so that each copy takes its parasitics by read_spef -path;
# tools/README.rst says why the place-and-route tool does not run it.
#
# Environment: PLATFORM_DIR, CORNER (one), MODE, TOP_NETLIST, TOP_SPEF,
# WAY_NETLIST, WAY_SPEF, REPORT. Each figure is printed as 'CHECK name
# value', and each clock's insertion delay as a 'CLOCK' line, for
# scripts/flat_gate.py, which judges them; the last line is 'CHECK done 1',
# so that a run cut short is seen.

foreach name {PLATFORM_DIR CORNER MODE TOP_NETLIST TOP_SPEF WAY_NETLIST WAY_SPEF REPORT} {
    if {![info exists ::env($name)]} { error "flat_timing: $name is not set" }
}
foreach name {TOP_NETLIST TOP_SPEF WAY_NETLIST WAY_SPEF} {
    if {![file readable $::env($name)]} { error "flat_timing: $name $::env($name) cannot be read" }
}
set corner $::env(CORNER)
if {[llength $corner] != 1} { error "flat_timing: one corner a run" }
set mode   $::env(MODE)
set report $::env(REPORT)
file mkdir [file dirname $report]

# Cell and SRAM views of the corner, as flow/common/liberty.tcl reads them
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram7_64x256 fakeram7_64x28} {
    read_liberty $lib_dir/$sram.lib
}
source flow/common/report.tcl

# The partition's module comes from its netlist, not from its timing view
read_verilog $::env(WAY_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design miyako_uoc

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
set copies 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "uoc_way"} {
        read_spef -path [get_full_name $cell] $::env(WAY_SPEF)
        incr copies
    }
}
puts "CHECK partition_copies $copies"

# Wire capacitance at the partitions' pins, as read, against the D_NET
# totals of both files. read_spef -path drops the coupling capacitors whose
# first node is a partition port, so a partition SPEF that still holds
# them reads short here (scripts/spef_ground_ports.py grounds them).
proc spef_total_ff {path pattern} {
    set channel [open $path r]
    set unit  ""
    set nets  0
    set total 0.0
    set net   ""
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set net [lindex [split $line " "] 2]
        } elseif {$net ne "" && [string match $pattern $line]} {
            set total [expr {$total + $net}]
            incr nets
            set net ""
        } elseif {[string match {\*CAP*} $line]} {
            set net ""
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $line -> scale name]} {
            set unit [expr {$scale * ($name eq "PF" ? 1000.0 : 1.0)}]
        }
    }
    close $channel
    if {$unit eq ""} { error "flat_timing: $path has no C_UNIT in PF or FF" }
    if {$nets == 0} { error "flat_timing: no D_NET in $path matches '$pattern'" }
    return [expr {$unit * $total}]
}
set spef_cap [expr {[spef_total_ff $::env(TOP_SPEF) {\*I * \*D uoc_way*}] \
                    + $copies * [spef_total_ff $::env(WAY_SPEF) {\*P *}]}]

set scene   [sta::cmd_scene]
set seen    [dict create]
set read_cap 0.0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "uoc_way"} { continue }
    foreach pin [get_pins [get_full_name $cell]/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { error "flat_timing: no net at [get_full_name $pin]" }
        set net [$net highest_connected_net]
        if {[dict exists $seen [get_full_name $net]]} { continue }
        dict set seen [get_full_name $net] 1
        set read_cap [expr {$read_cap + 1e15 * [$net wire_capacitance $scene max]}]
    }
}
puts "CHECK partition_pin_nets [dict size $seen]"
puts "CHECK partition_pin_net_cap_ff [format %.3f $read_cap]"
puts "CHECK partition_pin_net_spef_ff [format %.3f $spef_cap]"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The top's constraints of the mode, with the tree built. The partition's
# own constraints add the SRAMs' wider derate, which its timing view
# carried at the top; nothing else in them applies inside.
#
# The timer passes no clock edge through a clock gate whose enable or test
# enable is held at a constant, so every flop behind such a gate would go
# untimed: the partitions' SRAM collars and test flops in every mode (their
# gates take test_mode), and all gated flops in shift (scan_en). The run
# therefore holds test_mode and scan_en at the mode's value on every load
# but the clock gates' ENA and SE pins, which stay free. The gated flops are
# then timed in every mode, as the partition's own constraints time the
# collar flops with their gates held on in func and bist.
proc hold_test_pins {port value} {
    set held 0
    set freed 0
    set queue [list [list [get_nets $port] $value]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        set pins {}
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_hierarchical] && ![$pin is_top_level_port]} { lappend pins $pin }
        }
        $iterator finish
        foreach pin $pins {
            if {[get_property $pin direction] ne "input"} { continue }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set next [expr {[string match INV* $master] ? !$level : $level}]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [list [get_nets -of_objects $output] $next]
                }
            } elseif {[string match ICG* $master] && $name in {ENA SE}} {
                incr freed
            } else {
                set_case_analysis $level $pin
                incr held
            }
        }
    }
    if {$held == 0} { error "flat_timing: $port reaches no load" }
    return [list $held $freed]
}
proc mode_constraints {mode} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
    unset_case_analysis [get_ports {test_mode scan_en}]
    lassign [hold_test_pins test_mode [expr {$mode in {shift capture}}]] held freed_test
    lassign [hold_test_pins scan_en [expr {$mode eq "shift"}]] held freed_scan
    return [expr {$freed_test + $freed_scan}]
}
set ::clock_tree_built 1
read_sdc constraints/miyako_uoc_$mode.sdc
mode_constraints $mode

# Port budgets are taken from the arrivals as the SDC is read, so it is
# read again once the parasitics are in
read_sdc constraints/miyako_uoc_$mode.sdc
puts "CHECK clock_gate_enables_free [mode_constraints $mode]"

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

set channel [open $report w]
puts $channel "# flat timing of miyako_uoc with $copies partition copies: $mode mode, $corner corner"
puts $channel "# netlists $::env(TOP_NETLIST), $::env(WAY_NETLIST); parasitics $::env(TOP_SPEF), $::env(WAY_SPEF)"
close $channel

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]
puts "CHECK setup_wns_ps [format %.1f $setup_wns]"
puts "CHECK setup_tns_ps [format %.1f $setup_tns]"
puts "CHECK hold_wns_ps [format %.1f $hold_wns]"
puts "CHECK hold_tns_ps [format %.1f $hold_tns]"

report_path_summary 20
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> $report

# --------------------------------------------------------------------------
# Insertion delay and spread
# --------------------------------------------------------------------------

# The clk port's clock, whose insertion delay is capped
set clk_clock ""
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq "clk"} { set clk_clock [get_name $clock] }
    }
}
if {$clk_clock eq ""} { error "flat_timing: no clock on the clk port in $mode mode" }

# Each register and SRAM clock pin is counted under the clocks that its
# clocks property holds. all_registers -clock lists pins that the clock can
# reach through a mux, case analysis aside, and a pin's arrival property
# then reads another clock's arrival.
set falling [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -edge_triggered -fall_clock $clock] {
        dict set falling [get_name $clock] [get_full_name $pin] 1
    }
}

# Each transition at a clock pin comes from one edge of its clock, half a
# period apart. A register on the rising edge takes the earlier of the two
# arrivals, and one on the falling edge the later, counted from that edge.
# A pin that no clock reaches in this mode (a branch that case analysis
# stops) is counted apart.
set register_pins [all_registers -clock_pins -edge_triggered]
set arrivals  [dict create]
set latest    [dict create]
set unreached 0
set tied 0
foreach pin $register_pins {
    set name   [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        # Spare flops are kept off the clock tree, their clock pin tied low
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            incr tied
        } else {
            incr unreached
        }
        continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise]} { set rise 1e30 }
    if {![string is double -strict $fall]} { set fall 1e30 }
    foreach clock $clocks {
        set clock_name [get_name $clock]
        if {[dict exists $falling $clock_name $name]} {
            set edge    [sta::time_sta_ui [lindex [$clock waveform] 1]]
            set arrival [expr {max($rise, $fall) - $edge}]
        } else {
            set arrival [expr {min($rise, $fall)}]
        }
        if {abs($arrival) > 1e20} {
            incr unreached
            continue
        }
        dict lappend arrivals $clock_name $arrival
        if {![dict exists $latest $clock_name] || $arrival > [lindex [dict get $latest $clock_name] 0]} {
            dict set latest $clock_name [list $arrival $name]
        }
    }
}
puts "CHECK register_clock_pins [llength $register_pins]"
puts "CHECK clock_pins_unreached $unreached"
puts "CHECK clock_pins_tied $tied"

set channel [open $report a]
puts $channel "\n==== Insertion delay by clock, late arrivals with derates\n"
puts $channel [format "%-10s %-8s %7s %9s %9s %9s  %s" clock pin pins least most spread latest]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $arrivals $clock_name]} { continue }
    set times  [lsort -real [dict get $arrivals $clock_name]]
    set least  [lindex $times 0]
    set most   [lindex $times end]
    set source [join [lmap pin [get_property $clock sources] {get_full_name $pin}] ,]
    puts [format "CLOCK %s %s pins %d latest %.1f earliest %.1f spread %.1f" \
        $clock_name $source [llength $times] $most $least [expr {$most - $least}]]
    puts $channel [format "%-10s %-8s %7d %9.1f %9.1f %9.1f  %s" $clock_name $source [llength $times] \
        $least $most [expr {$most - $least}] [lindex [dict get $latest $clock_name] 1]]

    # The clk port's clock also under the figure names of earlier logs
    if {$clock_name eq $clk_clock} {
        puts "CHECK clock_pins [llength $times]"
        puts "CHECK insertion_max_ps [format %.1f $most]"
        puts "CHECK insertion_min_ps [format %.1f $least]"
        puts "CHECK insertion_spread_ps [format %.1f [expr {$most - $least}]]"
    }
}
puts $channel [format "register and SRAM clock pins %d, %d that no clock reaches in this mode" \
    [llength $register_pins] $unreached]
close $channel
if {![dict exists $arrivals $clk_clock]} {
    error "flat_timing: no clock pin of $clk_clock has an arrival"
}

puts "CHECK done 1"
