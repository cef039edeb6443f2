# ==========================================================================
# scan_stitch.tcl : top scan chains by clock branch and placement
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
source $flow_dir/../common/scan.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set lockup [$db findMaster DLLx1_ASAP7_75t_R]
set chains 8

# Chains 0 to 7 belong to the top. The partitions' chains reach their own
# scan ports through the netlist.

# --------------------------------------------------------------------------
# Flops by clock branch
# --------------------------------------------------------------------------

# The APB registers hang on the test clock mux, whose branch is not
# balanced with the core tree: every flop behind the mux is marked.
set queue {}
foreach inst [$block getInsts] {
    if {![string match *apb_clock_mux* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
if {[llength $queue] == 0} { error "no output of the APB test clock mux found" }

set apb_branch {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set apb_branch [$inst getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}

# Three groups: the APB branch, the east column (the row select fence) and
# the rest, in the west column and the west end of the strip.
set apb   {}
set east  {}
set west  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $apb_branch [$inst getName]]} {
        lappend apb $entry
    } elseif {[$inst getRegion] ne "NULL"} {
        lappend east $entry
    } else {
        lappend west $entry
    }
}
set total [expr {[llength $apb] + [llength $east] + [llength $west]}]
puts "Scan flops: $total ([llength $apb] APB branch, [llength $east] east column, [llength $west] west)"

# --------------------------------------------------------------------------
# Order within a group
# --------------------------------------------------------------------------

# A chain leaves along the long side of its flops' box in one half and comes
# back in the other, so that it starts and ends at the same end. Each half
# is a serpentine over lanes four rows (1.08 um) deep across the travel.
set lane [expr {round(1.08 * $dbu)}]

proc lanes {flops along across direction} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [expr {[lindex $flop $along] / $::lane}] $flop
    }
    set keys [lsort -integer [dict keys $groups]]
    if {$direction < 0} { set keys [lreverse $keys] }
    set order {}
    set flip 0
    foreach key $keys {
        set row [lsort -integer -index $across [dict get $groups $key]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

proc serpentine {flops} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
        lassign {1 2} along across
    } else {
        lassign {2 1} along across
    }
    set sorted [lsort -integer -index $across $flops]
    set half [expr {[llength $sorted] / 2}]
    return [concat [lanes [lrange $sorted 0 [expr {$half - 1}]] $along $across 1] \
                   [lanes [lrange $sorted $half end] $along $across -1]]
}

# --------------------------------------------------------------------------
# Chain lengths and west segments
# --------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}
if {[llength $east] >= [lindex $lengths end] || [llength $apb] >= [lindex $lengths 0]} {
    error "the APB branch or the east column holds more flops than a chain"
}

# The west flops are laid out on one line that runs west along the strip and
# then north up the column, and cut into segments in that order. The first
# segment (east end of the strip) completes the east column's chain, and the
# segment at the APB flops completes the APB chain.
set strip_top [expr {1 << 30}]
set die_east  [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} { set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}] }
}
proc line_position {x y} {
    if {$y < $::strip_top} { return [expr {$::die_east - $x}] }
    return [expr {$::die_east + $y - $::strip_top}]
}
set west [lsort -integer -index 3 [lmap flop $west {linsert $flop end [line_position [lindex $flop 1] [lindex $flop 2]]}]]
set apb_position [lindex [lsort -integer [lmap flop $apb {line_position [lindex $flop 1] [lindex $flop 2]}]] \
                      [expr {[llength $apb] / 2}]]

set segments {}
for {set apb_segment 1} {$apb_segment < $chains} {incr apb_segment} {
    set sizes {}
    for {set segment 0} {$segment < $chains} {incr segment} {
        set size [lindex $lengths [expr {$chains - 1 - $segment}]]
        if {$segment == 0} { set size [expr {$size - [llength $east]}] }
        if {$segment == $apb_segment} { set size [expr {$size - [llength $apb]}] }
        lappend sizes $size
    }
    set start [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$apb_segment - 1}]]]
    set end [expr {$start + [lindex $sizes $apb_segment] - 1}]
    if {[lindex $west $end 3] >= $apb_position || $apb_segment == $chains - 1} { break }
}
set start 0
foreach size $sizes {
    lappend segments [lrange $west $start [expr {$start + $size - 1}]]
    incr start $size
}

# Chain numbers run west to east along the south edge: segment 0 gives
# chain 7, the last segment (north end of the column) chain 0.
set orders {}
for {set segment 0} {$segment < $chains} {incr segment} {
    set order [serpentine [lindex $segments $segment]]
    if {$segment == 0} {
        set order [concat $order [serpentine $east]]
    }
    # The APB flops close their chain, behind the lockup latch of the branch
    # change. First in the chain, straight behind the scan_in pin, the
    # first of them missed hold by 66 ps in the test modes (the APB branch
    # is clocked about 54 ps after the core branch that the pin's budget
    # counts from), and the delay that mended it at FF broke the pin's
    # functional-mode bound at SS by 51 ps (runs/top_routing.rst).
    if {$segment == $apb_segment} {
        set order [concat $order [serpentine $apb]]
    }
    dict set orders [expr {$chains - 1 - $segment}] $order
}

# --------------------------------------------------------------------------
# Synchronizer stages
# --------------------------------------------------------------------------

# A scanned synchronizer's first stage is moved to stand straight ahead of
# its second stage, wherever placement put the pair. Its output then feeds
# that stage alone, as the crossing rule asks, and no chain can end on it.
# Both stages hang on one clock branch, so no lockup latch comes between.
set first_stages {}
set second_stages {}
dict for {chain order} $orders {
    foreach flop $order {
        set name [[lindex $flop 0] getName]
        if {[regexp {^(u_\w+_sync)\.sampled(?![A-Za-z0-9])} $name -> synchronizer]} {
            dict set first_stages $synchronizer $flop
        } elseif {[regexp {^(u_\w+_sync)\.q(?![A-Za-z0-9])} $name -> synchronizer]} {
            dict set second_stages $synchronizer $name
        }
    }
}
if {[lsort [dict keys $first_stages]] ne [lsort [dict keys $second_stages]]} {
    error "scan: synchronizer stages do not pair up: first [dict keys $first_stages], second [dict keys $second_stages]"
}
dict for {synchronizer flop} $first_stages {
    set first [lindex $flop 0]
    dict for {chain order} $orders {
        set index [lsearch -exact -index 0 $order $first]
        if {$index >= 0} { dict set orders $chain [lreplace $order $index $index] }
    }
    set second [dict get $second_stages $synchronizer]
    dict for {chain order} $orders {
        set index [lsearch -exact [lmap entry $order {[lindex $entry 0] getName}] $second]
        if {$index >= 0} { dict set orders $chain [linsert $order $index $flop] }
    }
}
puts "Synchronizers chained stage by stage: [llength [dict keys $first_stages]]"

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# A latch starts on its launching flop's site and in its region, and the
# legalizer moves it next to it.
proc place_beside {latch flop} {
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    if {[$flop getRegion] ne "NULL"} { [$flop getRegion] addInst $latch }
}
proc branch {inst} { return [dict exists $::apb_branch [$inst getName]] }
proc distance {a b} { return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}] }

# The top's chain pins stay where the pin order puts them, on the south
# edge below the chain ends of the layout the order was taken from. The
# chains are cut from the placement alone, so a pin only adds wire.
proc pin_at {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    return [list $port [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

set report {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [dict get $orders $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
    }
    set previous [pin_at "scan_in\[$chain\]"]
    set previous_inst ""
    set wire 0
    set changes 0
    foreach flop $order {
        set inst [lindex $flop 0]
        set wire [expr {$wire + [distance $previous $flop]}]

        # Lockup latch on the launching flop's clock where the branch changes
        if {$previous_inst ne "" && [branch $previous_inst] != [branch $inst]} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_branch"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_branch_q"]
            [$latch findITerm Q] connect $net
            place_beside $latch $previous_inst
            incr changes
            incr lockups
        }

        [$inst findITerm SI] connect $net
        set net [scan_output_net [$inst findITerm QN]]
        set previous $flop
        set previous_inst $inst
    }

    # Every chain ends on a lockup latch, open while clk is low, on the
    # last flop's clock.
    set tail  [lindex $previous 0]
    set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    [$latch findITerm Q] connect [scan_free_port [$block findBTerm "scan_out\[$chain\]"]]
    place_beside $latch $tail
    incr lockups

    set out [pin_at "scan_out\[$chain\]"]
    set wire [expr {$wire + [distance $previous $out]}]
    lappend report [list $chain [llength $order] $changes $wire [[lindex $order 0 0] getName] [$tail getName]]
}
global_connect

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set file [open $out_dir/reports/scan_chains.rpt w]
puts $file [format "%-5s %6s %8s %10s  %s" chain flops lockups "wire um" "first flop .. last flop"]
set counts {}
foreach row $report {
    lassign $row chain length changes wire first last
    lappend counts $length
    puts $file [format "%-5d %6d %8d %10.1f  %s .. %s" $chain $length [expr {$changes + 1}] [expr {double($wire) / $dbu}] $first $last]
}
set longest  [tcl::mathfunc::max {*}$counts]
set shortest [tcl::mathfunc::min {*}$counts]
set spread   [expr {100.0 * ($longest - $shortest) / $longest}]
puts $file [format "spread %.2f%%, %d lockup latches (%d at chain ends, %d between clock branches)" \
                $spread $lockups $chains [expr {$lockups - $chains}]]
close $file
puts [exec cat $out_dir/reports/scan_chains.rpt]
if {$spread > 2.0} { error "scan chain lengths differ by more than 2%" }

write_db $out_dir/6_scan_stitch.odb
