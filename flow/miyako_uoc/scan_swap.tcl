# ==========================================================================
# scan_swap.tcl : scan flops for the top's own registers
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
source $flow_dir/../common/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

scan_swap_flops scan_en

# The synchronizers that run on clk in test mode are scanned, in both
# directions between the core and APB domains. The reset synchronizers are
# bypassed in test mode, and the TAP and the synchronizers on tck stay
# still, because tck does not run in scan test and trst_n holds the TAP in
# reset. The shared swap takes every flop, so these go back to their plain
# twin with the scan enable removed.
set unscanned {u_core_reset_sync.* u_apb_reset_sync.* g_bist_sync* u_tap.*}
set restored 0
set scanned_synchronizers {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} { continue }
    set name [$inst getName]
    set keep 0
    foreach pattern $unscanned {
        if {[string match $pattern $name]} { set keep 1 }
    }
    if {!$keep} {
        if {[regexp {^(u_\w+_sync)\.} $name -> synchronizer]} { dict incr scanned_synchronizers $synchronizer }
        continue
    }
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
puts "Scan: $restored flops of the reset synchronizers, the tck synchronizers and the TAP left out of the chains"

# Each scanned synchronizer keeps both of its stages, which the stitch
# chains back to back
set expected {u_enable_sync u_merge_off_sync u_flush_req_sync u_snap_req_sync
              u_flush_ack_sync u_snap_ack_sync u_busy_sync u_bist_active_sync u_bist_run_sync}
foreach synchronizer $expected {
    if {![dict exists $scanned_synchronizers $synchronizer] || [dict get $scanned_synchronizers $synchronizer] != 2} {
        error "scan: synchronizer $synchronizer has no two scan flops"
    }
}
if {[dict size $scanned_synchronizers] != [llength $expected]} {
    error "scan: scanned synchronizers [dict keys $scanned_synchronizers], expected $expected"
}
puts "Scan: [dict size $scanned_synchronizers] synchronizers on clk scanned"

write_db $out_dir/4_scan_swap.odb
