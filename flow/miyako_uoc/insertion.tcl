# ==========================================================================
# insertion.tcl : trial clock tree and insertion delay check
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

# Cap from the clk pin to every flop and macro pin at SS, late derate in.
# The budgets split it at the partitions' clk pins.
set cap_ps          [expr {[info exists ::env(INSERTION_CAP_PS)] ? $::env(INSERTION_CAP_PS) : 650.0}]
set pin_budget_ps   290.0
set inner_budget_ps 300.0
set late_derate     1.05

# --------------------------------------------------------------------------
# Trial tree
# --------------------------------------------------------------------------

# The tree's cells go into the channels and the east column: the trunk runs
# up the centre channel and the branches along the middle channel to the
# partitions' clk pins. The tree builder keeps out of exclusive regions and
# blockages, so those that held the placer are removed. The cells stay.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# The capture mode's case analysis puts the APB registers behind the test
# clock mux on clk, so every top register and every partition clk pin is a
# sink of one tree. The partitions count with their models' clock tree
# paths, to which the tree balances the top's own registers.
flow_clock_tree BUFx12f_ASAP7_75t_L {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 30
report_cts -out_file $out_dir/reports/insertion_cts.rpt

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Partitions' own insertion
# --------------------------------------------------------------------------

# From the timing view: the latest clock tree path at the slew of the clk
# pin, scaled by the late derate since the view is written without it.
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
set tree_path [view_tree_path $::env(UOC_WAY_LIB)]

# From the partition flow's routed report: the latest register clock pin,
# derated, which also counts the driver that its clk port is given there.
set partition_report $::env(UOC_WAY_REPORT)
set channel [open $partition_report]
set found [regexp {clock latency at registers\s+\d+ pins\s+least\s+[\d.]+\s+mean\s+[\d.]+\s+most\s+([\d.]+)} [read $channel] -> report_inner]
close $channel
if {!$found} { error "no register clock latency in $partition_report" }

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Registers behind the APB test clock mux, found through the cells of the
# tree below it. Database names escape brackets, timing names do not.
set queue {}
foreach inst [$block getInsts] {
    if {[string match *apb_clock_mux* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
    }
}
set apb_branch {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set apb_branch [string map {\\ {}} [$inst getName]] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}

# Top registers by branch, and the partitions' clk pins with their own
# insertion added
set arrivals [dict create core {} apb {}]
set latest   [dict create core {0 ""} apb {0 ""}]
set partitions {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} { continue }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "uoc_way"} {
        set slew  [get_property $pin slew_max_rise]
        set view  [expr {[interpolate $tree_path $slew] * $late_derate}]
        set inner [expr {max($view, $report_inner)}]
        lappend partitions [list $cell $arrival $slew $view $report_inner [expr {$arrival + $inner}]]
        continue
    }
    set branch [expr {[dict exists $apb_branch $cell] ? "apb" : "core"}]
    dict lappend arrivals $branch $arrival
    if {$arrival > [lindex [dict get $latest $branch] 0]} { dict set latest $branch [list $arrival [get_full_name $pin]] }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set failures 0
set lines {}
lappend lines "Insertion delay at SS, late derate $late_derate, from the clk pin (ps); cap $cap_ps"
lappend lines ""
lappend lines [format "%-26s %6s %8s %8s %8s  %s" "sinks" count least mean most "latest pin"]
foreach branch {core apb} {
    set values [lsort -real [dict get $arrivals $branch]]
    if {[llength $values] == 0} { continue }
    set most [lindex $values end]
    lappend lines [format "%-26s %6d %8.1f %8.1f %8.1f  %s" "top registers, [expr {$branch eq "apb" ? "APB mux" : "core tree"}]" \
        [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $most \
        [lindex [dict get $latest $branch] 1]]
    if {$most > $cap_ps} { incr failures }
}
lappend lines ""
lappend lines [format "%-26s %8s %8s %8s %8s %8s %6s" partition "pin" "slew" "view" "report" "total" ""]
foreach entry [lsort -index 0 $partitions] {
    lassign $entry cell arrival slew view report total
    set verdict [expr {$total > $cap_ps ? "FAIL" : "pass"}]
    if {$total > $cap_ps} { incr failures }
    lappend lines [format "%-26s %8.1f %8.1f %8.1f %8.1f %8.1f %6s" $cell $arrival $slew $view $report $total $verdict]
}
set pin_most   [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 1}]]
set inner_most [tcl::mathfunc::max {*}[lmap entry $partitions {expr {max([lindex $entry 3], [lindex $entry 4])}}]]
lappend lines ""
lappend lines [format "to the partition pins  %8.1f of %6.1f budget" $pin_most $pin_budget_ps]
lappend lines [format "inside a partition      %8.1f of %6.1f budget" $inner_most $inner_budget_ps]
lappend lines [format "across the hierarchy    %8.1f of %6.1f cap" \
    [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 5}] {*}[dict get $arrivals core] {*}[dict get $arrivals apb]] $cap_ps]
lappend lines "insertion check: [expr {$failures ? "FAIL" : "PASS"}]"

set report $out_dir/reports/insertion.rpt
set channel [open $report.new w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

write_db $out_dir/10_insertion.odb
file delete $report $report.fail
if {$failures} {
    file rename $report.new $report.fail
    puts "insertion delay over the cap of $cap_ps ps at $failures places"
    exit 1
}
file rename $report.new $report
