# ==========================================================================
# eco_status.tcl : BIST_STATUS clear mend on the routed top
# ==========================================================================
#
# The routed top is built from the RTL before the mend, and the mend goes
# in here, so that every other cell, wire and chain stays as in that
# layout. Per way it adds the fail_late register and three gates:
#
#   status_done_n = done_late_n OR done_n     (done_late AND done)
#   status_fail_n = fail_late_n AND fail_n    (fail_late OR fail)
#   fail_late     <= NOT fail_n
#
# done_n and fail_n are the QN outputs of the way's synchronizers on tck,
# and done_late_n is the QN of the existing done_late register. The gates
# take over every load of done_late_n and fail_n, which only the
# BIST_STATUS capture logic reads.

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
source $flow_dir/../common/report.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set ways  $::env(WAYS)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco_status: no instance $name" }
    return $inst
}
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "eco_status: no cell $name" }
    return $master
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco_status: [$inst getName]/$pin is not connected" }
    return $net
}

# A new name may be neither a net nor an instance: the netlist readers of
# sign-off refuse a cell that shares a net's name
proc unused_name {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco_status: the name $name is taken"
    }
    if {[lsearch -exact $::new_names $name] >= 0} { error "eco_status: the name $name is used twice" }
    lappend ::new_names $name
}
proc create_inst {master name} {
    unused_name $name
    return [odb::dbInst_create $::block $master $name]
}
proc create_net {name} {
    unused_name $name
    return [odb::dbNet_create $::block $name]
}
set new_names {}

# Every signal load of net `from` but the cells in `keep` moves to net `to`
proc move_loads {from to keep} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $keep [$iterm getInst]] >= 0} { continue }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    if {$moved == 0} { error "eco_status: [$from getName] has no load to move" }
    return $moved
}

set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# --------------------------------------------------------------------------
# Cells and connections
# --------------------------------------------------------------------------

set flop_master [find_master DFFASRHQNx1_ASAP7_75t_R]
set inv_master  [find_master INVx1_ASAP7_75t_R]
set or_master   [find_master OR2x2_ASAP7_75t_R]
set and_master  [find_master AND2x2_ASAP7_75t_R]

set added   {}
set touched {}
for {set way 0} {$way < $ways} {incr way} {
    set done_sync [find_inst "g_bist_sync\[$way\].u_done_sync.q\$_DFF_P_"]
    set fail_sync [find_inst "g_bist_sync\[$way\].u_fail_sync.q\$_DFF_P_"]
    set done_late [find_inst "u_tap.done_late\[$way\]\$_DFF_PN0_"]
    if {[[$done_late getMaster] getName] ne [$flop_master getName]} {
        error "eco_status: [$done_late getName] is a [[$done_late getMaster] getName]"
    }
    set done_n      [pin_net $done_sync QN]
    set fail_n      [pin_net $fail_sync QN]
    set done_late_n [pin_net $done_late QN]

    # fail_late, on the clock leaf, reset and tie of done_late. Its name is
    # taken from done_late's, whose brackets the database holds escaped as
    # the netlist's other registers; the sign-off's parasitics did not find
    # a register named with plain brackets.
    set fail_late [create_inst $flop_master [string map {done_late fail_late} [$done_late getName]]]
    foreach pin {CLK RESETN SETN} {
        set net [pin_net $done_late $pin]
        [$fail_late findITerm $pin] connect $net
        lappend touched $net
    }
    set fail_late_n [create_net "eco_fail_late_n_$way"]
    [$fail_late findITerm QN] connect $fail_late_n

    set invert [create_inst $inv_master "eco_fail_$way"]
    set fail [create_net "eco_fail_d_$way"]
    [$invert findITerm A] connect $fail_n
    [$invert findITerm Y] connect $fail
    [$fail_late findITerm D] connect $fail

    # Status gates in front of the capture logic
    set done_gate [create_inst $or_master "eco_status_done_$way"]
    set status_done_n [create_net "eco_status_done_n_$way"]
    [$done_gate findITerm Y] connect $status_done_n
    set moved_done [move_loads $done_late_n $status_done_n {}]
    [$done_gate findITerm A] connect $done_late_n
    [$done_gate findITerm B] connect $done_n

    set fail_gate [create_inst $and_master "eco_status_fail_$way"]
    set status_fail_n [create_net "eco_status_fail_n_$way"]
    [$fail_gate findITerm Y] connect $status_fail_n
    set moved_fail [move_loads $fail_n $status_fail_n [list $invert]]
    [$fail_gate findITerm A] connect $fail_late_n
    [$fail_gate findITerm B] connect $fail_n

    puts [format "eco_status: way %d, %d load(s) of %s and %d of %s moved" \
              $way $moved_done [$done_late_n getName] $moved_fail [$fail_n getName]]
    lappend added [list $fail_late $done_late] [list $invert $done_late] \
        [list $done_gate $done_late] [list $fail_gate $done_late]
    lappend touched $done_n $fail_n $done_late_n $fail_late_n $fail $status_done_n $status_fail_n
}
puts "eco_status: [llength $added] cells added"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Each new cell starts on the cell that it stands beside, and the legalizer
# moves only the new cells, with every routed cell locked.
foreach pair $added {
    lassign $pair inst anchor
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement
global_connect

set moved 0
foreach pair $added {
    lassign $pair inst anchor
    set a [$inst getLocation]
    set b [$anchor getLocation]
    set moved [expr {max($moved, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
}
puts [format "eco_status: new cells at most %.2f um from their anchors" \
          [expr {double($moved) / [$block getDbUnitsPerMicron]}]]

# --------------------------------------------------------------------------
# Routing of what changed
# --------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again; the
# router keeps every other wire.
set rerouted {}
foreach net $touched {
    if {[dict exists $rerouted [$net getName]]} { continue }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_status: [dict size $rerouted] nets to route"
global_route -end_incremental

set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $out_dir/reports/eco_status_drc.rpt {*}$route_args -verbose 1

# --------------------------------------------------------------------------
# Timing and checks
# --------------------------------------------------------------------------

set rules $platform_dir/rcx_patterns.rules
flow_extract $rules
read_sdc $::env(SDC)
flow_extract $rules
puts "\n==== [file tail $::env(SDC)], after the mend\n"
report_corner_slacks

set changed [lmap pair $added {[lindex $pair 0] getName}]
puts "\n==== Worst paths through the mend\n"
report_checks -through [get_pins -of_objects [get_cells $changed] -filter "direction == output"] \
    -group_path_count 5 -format end -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells $changed] -filter "direction == output"] \
    -group_path_count 5 -format end -digits 1

# The base layout has no slew or capacitance miss, so any is the patch's.
# An inverter beside the fail synchronizer drove fail_late's D input at
# 347.8 ps against the 320 ps limit.
report_check_types -max_slew -max_capacitance -violators
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
if {$slew_misses > 0 || $cap_misses > 0} {
    error "the mend left $slew_misses slew and $cap_misses capacitance misses"
}

flow_check_routes $out_dir/reports/eco_status_drc.rpt
set markers [router_markers $out_dir/reports/eco_status_drc.rpt]
puts "eco_status: $markers router violations"
if {$markers > 0} {
    error "the mend left $markers router violations, listed in $out_dir/reports/eco_status_drc.rpt"
}

set out [open $out_dir/reports/eco_status_cells.txt w]
puts $out "# Written by flow/miyako_uoc/eco_status.tcl"
foreach pair $added {
    lassign $pair inst anchor
    puts $out "added [$inst getName] [[$inst getMaster] getName] beside [$anchor getName]"
}
foreach name [lsort [dict keys $rerouted]] { puts $out "rerouted $name" }
close $out

write_db $out_dir/12_eco.odb
