# ==========================================================================
# clock_report.tcl : core clock paths, latency and skew
# ==========================================================================

# Late rising arrival at a database pin, in ps. Database names escape
# brackets, timing names do not.
proc pin_arrival {iterm} {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    return [get_property $pin arrival_max_rise]
}

# Cells of the clock path from the clk port to a pin, with their places and
# arrivals, the port first
proc clock_path {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        set path [linsert $path 0 [format "%-20s %8.1f %8.1f %7.1f  %s" [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [pin_arrival $driver] [$inst getName]]]
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                set net [$input getNet]
            }
        }
    }
    return $path
}

# --------------------------------------------------------------------------
# Partitions' own insertion
# --------------------------------------------------------------------------

# Latest clock tree path of a timing view against the slew at its clk pin,
# as {slews delays}
proc view_tree_path {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    set clk [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
    if {![regexp $pattern $clk -> template values]} {
        error "no max_clock_tree_path on clk in $lib_file"
    }
    set start [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]*)"\)} [string range $text $start [expr {$start + 300}]] -> index
    return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
    lassign $table xs ys
    for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys [expr {$i - 1}]]
    set y1 [lindex $ys $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# --------------------------------------------------------------------------
# Sinks of core_clk
# --------------------------------------------------------------------------

# Registers behind the APB test clock mux, by timing name
proc apb_branch_registers {} {
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *apb_clock_mux* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    set registers {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set registers [string map {\\ {}} [$inst getName]] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $registers
}

# Rising core_clk arrivals at the top's register clock pins, by branch
# (core or apb), and at the partitions' clk pins, as
# {branch {arrival pin ...} ...} and {{cell arrival slew} ...}
proc core_clock_sinks {} {
    set apb_branch [apb_branch_registers]
    set arrivals [dict create core {} apb {}]
    set partitions {}
    foreach pin [all_registers -rise_clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { continue }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "uoc_way"} {
            lappend partitions [list [get_full_name $cell] $arrival [get_property $pin slew_max_rise]]
            continue
        }
        set branch [expr {[dict exists $apb_branch [get_full_name $cell]] ? "apb" : "core"}]
        dict lappend arrivals $branch [list $arrival [get_full_name $pin]]
    }
    return [list $arrivals [lsort -index 0 $partitions]]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# Clock paths to every partition's clk pin, latency at the top's registers
# by branch, and the spread of the top's registers against the partitions'
# registers, whose latency is their clk pin's plus the view's tree path
proc report_clock_tree {file_name view_file} {
    set block [ord::get_db_block]
    set tree_path [view_tree_path $view_file]
    lassign [core_clock_sinks] arrivals partitions
    set lines {}

    lappend lines [format "%-20s %8s %8s %8s %8s" partition "clk pin" slew view total]
    set totals {}
    foreach entry $partitions {
        lassign $entry cell arrival slew
        set view [interpolate $tree_path $slew]
        lappend totals [expr {$arrival + $view}]
        lappend lines [format "%-20s %8.1f %8.1f %8.1f %8.1f" $cell $arrival $slew $view [lindex $totals end]]
    }
    lappend lines ""
    lappend lines [format "%-26s %6s %8s %8s %8s" "top registers" count least mean most]
    set all {}
    foreach branch {core apb} {
        set values [lsort -real [lmap entry [dict get $arrivals $branch] {lindex $entry 0}]]
        if {![llength $values]} { continue }
        lappend all {*}$values
        lappend lines [format "%-26s %6d %8.1f %8.1f %8.1f" "[expr {$branch eq "apb" ? "APB mux branch" : "core tree"}]" \
            [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }
    set all [lsort -real $all]
    set totals [lsort -real $totals]
    lappend lines ""
    lappend lines [format "partition clk pins         %8.1f to %8.1f ps" \
        [tcl::mathfunc::min {*}[lmap entry $partitions {lindex $entry 1}]] \
        [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 1}]]]
    lappend lines [format "top registers              %8.1f to %8.1f ps, spread %.1f" \
        [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
    lappend lines [format "partitions by their view   %8.1f to %8.1f ps" [lindex $totals 0] [lindex $totals end]]
    lappend lines [format "top mean against the partitions' latest %+.1f ps" \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all] - [lindex $totals end]}]]
    lappend lines ""

    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "uoc_way" ? $inst : [continue]}}]] {
        set clk [$inst findITerm clk]
        lappend lines [format "%s/clk  arrival %.1f ps" [$inst getName] [pin_arrival $clk]]
        lappend lines [format "  %-20s %8s %8s %7s  %s" cell "x um" "y um" "ps" instance]
        foreach step [clock_path $clk] { lappend lines "  $step" }
        lappend lines ""
    }

    set channel [open $file_name w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
