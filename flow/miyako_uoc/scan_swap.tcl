# ==========================================================================
# scan_swap.tcl : scan flops for the top's own registers
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
source $flow_dir/../common/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

scan_swap_flops scan_en

# Synchronizers stay out of the chains (a chain must not end on a first
# stage), and so do the reset synchronizers. The shared swap takes every
# flop, so these go back to their plain twin with the scan enable removed.
set unscanned {*_sync.* u_tap.*}
set restored 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} { continue }
    set name [$inst getName]
    set keep 0
    foreach pattern $unscanned {
        if {[string match $pattern $name]} { set keep 1 }
    }
    if {!$keep} { continue }
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$plain findITerm $pin] connect $net }
    }
    incr restored
}
global_connect
puts "Scan: $restored synchronizer flops left out of the chains"

write_db $out_dir/4_scan_swap.odb
