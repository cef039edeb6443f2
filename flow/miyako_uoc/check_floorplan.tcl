# ==========================================================================
# check_floorplan.tcl : channel, column and pin line-up check
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

set channel_limit   12.0
set west_column     26.0
set east_column     16.0
set column_margin   0.5
set aspect_range    {1.4 1.6}

# --------------------------------------------------------------------------
# Rows of partitions
# --------------------------------------------------------------------------

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "uoc_way"} { continue }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
}
set failures {}
proc check {condition text} {
    set passed [uplevel 1 [list expr $condition]]
    puts [format "%-6s %s" [expr {$passed ? "pass" : "FAIL"}] $text]
    if {!$passed} { lappend ::failures $text }
}

set die [$block getDieArea]
set row_bottoms [lsort -integer [dict keys $rows]]
check {[llength $row_bottoms] == 2} "partitions stand in two rows ([llength $row_bottoms] found)"
set aspect [expr {double([$die dx]) / [$die dy]}]
check {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]} \
    [format "die %.3f x %.3f um, aspect %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]

set row_names {south north}
set row_index 0
foreach bottom $row_bottoms {
    set row [lsort -integer -index 0 [dict get $rows $bottom]]
    set name [lindex $row_names $row_index]
    set orient [expr {$row_index == 0 ? "MX" : "R0"}]
    foreach entry $row {
        set inst [lindex $entry 1]
        check {[$inst getOrient] eq $orient} "[$inst getName] in the $name row is $orient ([$inst getOrient])"
    }
    set first [lindex $row 0 1]
    set last  [lindex $row end 1]
    set west  [um [expr {[[$first getBBox] xMin] - [$die xMin]}]]
    set east  [um [expr {[$die xMax] - [[$last getBBox] xMax]}]]
    check {abs($west - $west_column) <= $column_margin} [format "%s row: west column %.3f um" $name $west]
    check {abs($east - $east_column) <= $column_margin} [format "%s row: east column %.3f um" $name $east]
    for {set k 1} {$k < [llength $row]} {incr k} {
        set left  [lindex $row [expr {$k - 1}] 1]
        set right [lindex $row $k 1]
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        check {$gap > 0 && $gap <= $channel_limit} [format "%s row: channel %s to %s %.3f um" $name [$left getName] [$right getName] $gap]

        # Every east pin must face its west pin at the same height.
        set misaligned 0
        set pairs 0
        foreach iterm [$left getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^((?:req|wr|sel)_.*)_out(\[\d+\])?$} $pin -> bus bit]} { continue }
            set partner [$right findITerm "${bus}_in$bit"]
            if {$partner eq "NULL"} { continue }
            incr pairs
            if {[[$iterm getBBox] yMin] != [[$partner getBBox] yMin]} { incr misaligned }
        }
        check {$pairs > 0 && $misaligned == 0} "$name row: $pairs pin pairs across the channel, $misaligned not in line"
    }
    incr row_index
}

set south_top 0
foreach entry [dict get $rows [lindex $row_bottoms 0]] { set south_top [expr {max($south_top, [[[lindex $entry 1] getBBox] yMax])}] }
set middle [um [expr {[lindex $row_bottoms 1] - $south_top}]]
check {$middle > 0 && $middle <= $channel_limit} [format "middle channel %.3f um" $middle]

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

set report [open $out_dir/reports/floorplan_check.rpt.new w]
puts $report "floorplan check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
foreach text $failures { puts $report "FAIL $text" }
close $report
if {[llength $failures]} {
    error "floorplan check failed: [llength $failures] items"
}
file rename -force $out_dir/reports/floorplan_check.rpt.new $out_dir/reports/floorplan_check.rpt
