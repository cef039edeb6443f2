# ==========================================================================
# report.tcl : worst paths through the changed logic
# ==========================================================================

source flow/miyako_uoc/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/miyako_uoc/rc.tcl
set rules $platform_dir/rcx_patterns.rules
flow_extract $rules
read_sdc $::env(SDC)
flow_extract $rules

# Endpoints of the change, present in both releases
set endpoints [get_pins {u_core.u_compaction.f2_fits*/D}]
set ports [get_ports {apb_prdata[0] apb_prdata[1]}]

set out [open $::env(REPORT) w]
puts $out "# Written by flow/miyako_uoc_eco/report.tcl from $::env(IN_DB), [file tail $::env(SDC)] at $corner"
foreach pin $endpoints {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    puts $out [format "%-48s setup %7.1f ps" [get_full_name $pin] [get_property $path slack]]
}
foreach port $ports {
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    puts $out [format "%-48s setup %7.1f ps" [get_full_name $port] [get_property $path slack]]
}
close $out

report_checks -to $endpoints -digits 1 -fields {slew cap} > $::env(REPORT).path
