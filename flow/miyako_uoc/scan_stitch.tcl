# ==========================================================================
# scan_stitch.tcl : top scan chains ordered by placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
source $flow_dir/../common/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set lockup_master DLLx1_ASAP7_75t_R

# Chains 0 to 7 belong to the top. The partitions' chains reach their own
# scan ports through the netlist.
set chains 8
scan_stitch_chains $chains $lockup_master

# --------------------------------------------------------------------------
# Lockup latches between clock branches
# --------------------------------------------------------------------------

# The APB registers hang on the test clock mux, whose branch is not
# balanced with the core tree. Every flop behind the mux is marked, and a
# lockup latch on the launching flop's clock goes wherever a chain steps
# from one branch to the other.
set mux_output {}
foreach inst [$block getInsts] {
    if {![string match *apb_clock_mux* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend mux_output [$iterm getNet] }
    }
}
if {[llength $mux_output] == 0} { error "no output of the APB test clock mux found" }

set apb_branch {}
set queue $mux_output
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"} {
            dict set apb_branch [$inst getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getMTerm] getName] ne "QN"} {
                lappend queue [$output getNet]
            }
        }
    }
}
proc branch {inst} { return [dict exists $::apb_branch [$inst getName]] }

set lengths {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set length 0
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
        }
        if {$next eq ""} { break }
        set inst [$next getInst]
        if {$previous ne "" && [branch $previous] != [branch $inst]} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_[incr lockups]"]
            $next disconnect
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            $next connect $net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
        }
        incr length
        set previous $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
global_connect

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "Scan chains: %s flops, spread %.2f%%, %d lockup latches between clock branches" [join $lengths " "] $spread $lockups]
if {$spread > 2.0} { error "scan chain lengths differ by more than 2%" }

write_db $out_dir/6_scan_stitch.odb
