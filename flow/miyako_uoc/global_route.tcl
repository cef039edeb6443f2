# ==========================================================================
# global_route.tcl : global route of the placed top
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# The top's layers alone, each with a quarter of its tracks held back for
# the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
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
set report [open $out_dir/reports/global_route_overflow.rpt w]
puts $report [format "%-6s %10s %10s %8s %10s" layer resource demand usage overflow]
foreach {match layer resource demand usage overflow} \
        [regexp -all -inline -line {^(M\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log] {
    puts $report [format "%-6s %10d %10d %7.2f%% %10d" $layer $resource $demand $usage $overflow]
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
close $report
puts [exec cat $out_dir/reports/global_route_overflow.rpt]

write_db $out_dir/9_global_route.odb
