# ==========================================================================
# report.tcl : timing of the top before detailed routing
# ==========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/../common/report.tcl

set mode_name [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Clocks are ideal on the placed database. The global routes are made again
# on the routed tree's database, since the database keeps no guides, and
# the port budgets then count from the tree's mean arrival.
read_db $::env(IN_DB)
if {$stage eq "placed"} {
    read_sdc $::env(SDC)
    source $flow_dir/rc.tcl
    estimate_parasitics -placement
    set prefix placed
} elseif {$stage eq "global_route"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    source $flow_dir/rc.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
    read_sdc $::env(SDC)
    estimate_parasitics -global_routing
    set prefix groute
} else {
    error "report.tcl: unknown stage $stage"
}

# --------------------------------------------------------------------------
# Timing, slow corner, one mode
# --------------------------------------------------------------------------

# The partitions are timed by their Liberty views, so paths inside them are
# left out here. The functional mode's placed report has no suffix.
set suffix [expr {$mode_name eq "func" && $stage eq "placed" ? "" : "_$mode_name"}]
set timing_report $out_dir/reports/${prefix}_timing$suffix.rpt
file delete $timing_report
tee -file $timing_report -append -quiet {report_wns -digits 1}
tee -file $timing_report -append -quiet {report_tns -digits 1}
tee -file $timing_report -append -quiet {report_worst_slack -min -digits 1}
tee -file $timing_report -append -quiet {report_tns -min -digits 1}
tee -file $timing_report -append -quiet {report_path_summary 40}
tee -file $timing_report -append -quiet {report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -file $timing_report -append -quiet {report_checks -path_delay min -group_path_count 10 -format end -digits 1}
tee -file $timing_report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

if {$mode_name ne "func" || $stage ne "placed"} { exit }

# --------------------------------------------------------------------------
# Scan chains after repair
# --------------------------------------------------------------------------

# Each top chain is followed from scan_in through flops, lockup latches and
# the repeaters that repair added, to scan_out. Its wire is the sum of the
# pin-to-pin distances along the chain, leaving out the functional loads
# that share the flops' outputs.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Next scan stage behind a driver: an SI or latch D pin, or the chain's
# scan_out, reached through repeaters only.
proc next_stage {net from port} {
    set queue [list [list $net $from 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net from repeaters wire
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [list port "" $repeaters [expr {$wire + [distance $from [centre $bterm]]}]]
            }
        }
        foreach iterm [$net getITerms] {
            set pin    [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            set step   [expr {$wire + [distance $from [centre $iterm]]}]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return [list [expr {$pin eq "SI" ? "flop" : "latch"}] [$iterm getInst] $repeaters $step]
            }
            if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [centre $output] [expr {$repeaters + 1}] $step]
                }
            }
        }
    }
    return [list open "" 0 0]
}

set report [open $out_dir/reports/placed_scan.rpt w]
puts $report [format "%-5s %6s %8s %9s %10s  %s" chain flops lockups repeaters "wire um" end]
for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_out\[$chain\]"
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net  [$input getNet]
    set from [centre $input]
    lassign {0 0 0 0} flops latches repeaters wire
    while {1} {
        lassign [next_stage $net $from $port] kind inst added span
        incr repeaters $added
        set wire [expr {$wire + $span}]
        if {$kind eq "flop"} {
            incr flops
            set net  [[$inst findITerm QN] getNet]
            set from [centre [$inst findITerm QN]]
        } elseif {$kind eq "latch"} {
            incr latches
            set net  [[$inst findITerm Q] getNet]
            set from [centre [$inst findITerm Q]]
        } else {
            break
        }
    }
    set end [expr {$kind eq "port" ? $port : "open"}]
    puts $report [format "%-5d %6d %8d %9d %10.1f  %s" $chain $flops $latches $repeaters [expr {double($wire) / $dbu}] $end]
}
close $report
puts [exec cat $out_dir/reports/placed_scan.rpt]
