# ==========================================================================
# global_route.tcl : global route and repair on its wires
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
source $flow_dir/../common/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# The top's layers alone, with the tracks that rc.tcl holds back for the
# detailed router
set markers $out_dir/reports/global_route_markers.rpt
tee -file $out_dir/reports/global_route.log -quiet \
    [list global_route -allow_congestion -verbose -congestion_report_file $markers]

# --------------------------------------------------------------------------
# Overflow by layer and by area
# --------------------------------------------------------------------------

# Areas of the floorplan, from the partitions: the west column, the strip
# under the south row, the vertical channels, the middle channel, the east
# column and the partitions themselves.
set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "uoc_way"} { lappend ways [$inst getBBox] }
}
set west_edge  [tcl::mathfunc::min {*}[lmap box $ways {$box xMin}]]
set east_edge  [tcl::mathfunc::max {*}[lmap box $ways {$box xMax}]]
set south_edge [tcl::mathfunc::min {*}[lmap box $ways {$box yMin}]]
set south_top  [tcl::mathfunc::min {*}[lmap box $ways {$box yMax}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $ways {$box yMin}]]

proc area_of {x y} {
    if {$x < $::west_edge}  { return "west column" }
    if {$x >= $::east_edge} { return "east column" }
    if {$y < $::south_edge} { return "strip" }
    if {$y >= $::south_top && $y < $::north_edge} { return "middle channel" }
    foreach box $::ways {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return "over partitions" }
    }
    return "vertical channels"
}

# Overflow by layer, from the router's closing table
set channel [open $out_dir/reports/global_route.log]
set log [read $channel]
close $channel
set overflow_total 0
set report [open $out_dir/reports/global_route_overflow.rpt w]
puts $report [format "%-6s %10s %10s %8s %10s" layer resource demand usage overflow]
foreach {match layer resource demand usage overflow} \
        [regexp -all -inline -line {^(M\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log] {
    puts $report [format "%-6s %10d %10d %7.2f%% %10d" $layer $resource $demand $usage $overflow]
    incr overflow_total $overflow
}

# Overflow by area, from the congested gcells
set by_area {}
set channel [open $markers]
set text [read $channel]
close $channel
foreach {match direction overflow x0 y0 x1 y1} [regexp -all -inline \
        {violation type: (\w+) congestion\n[^\n]*\n[^\n]*congestion:(\d+)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    set key "[area_of $x $y], [string tolower $direction]"
    dict incr by_area $key $overflow
}
puts $report ""
puts $report [format "%-36s %10s" "area, direction" overflow]
foreach key [lsort [dict keys $by_area]] {
    puts $report [format "%-36s %10d" $key [dict get $by_area $key]]
}
puts $report ""
puts $report "overflow $overflow_total"
close $report
puts [exec cat $out_dir/reports/global_route_overflow.rpt]

# The overflow is counted against the capacity left after the share that
# rc.tcl holds back for the detailed router. The few that remain are single
# tracks in gcells that a partition's corner or edge covers in part, where
# the router's capacity is cut to the free part; the detailed router has
# closed them in every routed run so far (runs/top_routing.rst), and its own
# check after routing allows no marker. More than 8 stops here.
set overflow_allowed 8
if {$overflow_total > $overflow_allowed} {
    error "global route left $overflow_total tracks of overflow, over the $overflow_allowed allowed"
}

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

estimate_parasitics -global_routing

# Port budgets are taken from the arrivals as the SDC is read, so it is read
# again once the wires have parasitics.
read_sdc $::env(SDC)
estimate_parasitics -global_routing
puts "\n==== Global routes, before repair\n"
report_corner_slacks

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "\n==== Global routes, after repair\n"
report_corner_slacks
report_path_summary 20

write_db $out_dir/11_global_route.odb
