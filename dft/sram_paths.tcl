# ==========================================================================
# sram_paths.tcl : slack of the partition's SRAM paths at SS
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
flow_extract $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)
flow_extract $platform_dir/rcx_patterns.rules

set mode [file rootname [lindex [split [file tail $::env(SDC)] _] end]]

# Macro pins by role
set read_pins  {}
set input_pins {}
foreach inst [get_cells -filter "ref_name =~ fakeram7_*"] {
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {[string match rd_out* $port]} {
      lappend read_pins $pin
    } elseif {[get_property $pin direction] eq "input" && $port ne "clk"} {
      lappend input_pins $pin
    }
  }
}
puts [format "SRAM_PINS %s read %d input %d" $mode [llength $read_pins] [llength $input_pins]]

# Worst setup slack from each macro's read data and into its inputs, and the
# count of endpoints within 20 ps, the delay of one added AO22 at SS
proc worst_and_tight {label args} {
  set worst ""
  set tight 0
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr ends
    if {$slack < 20.0} {
      incr tight
    }
  }
  if {$worst eq ""} {
    puts "SRAM_PATHS $label none"
  } else {
    puts [format "SRAM_PATHS %s endpoints %d worst %.1f within_20ps %d" $label $ends $worst $tight]
  }
}

worst_and_tight "$mode from_read_data" -from $read_pins
worst_and_tight "$mode to_inputs" -to $input_pins

# Area of one AO22x1 and one SDFHx1, for the cost of a bypass
foreach cell {AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R} {
  set master [[ord::get_db] findMaster $cell]
  puts [format "CELL_AREA %s %.4f" $cell [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]]
}
report_design_area
