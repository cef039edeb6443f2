# ==========================================================================
# views.tcl : uoc_way abstract and timing model of one corner
# ==========================================================================

set build build/uoc_way
set views $build/views
set_thread_count $::env(THREADS)
file mkdir $views

source flow/common/liberty.tcl
read_db $build/final.odb

# The model is written without the port drivers, since a driver on clk would
# add its delay to every arc
set port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The top derates the model's arcs itself, so they are written without
unset_timing_derate

flow_extract $platform_dir/rcx_patterns.rules
write_timing_model -library_name uoc_way_$corner $views/uoc_way_$corner.lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# The abstract blocks M1 to M6 over the whole outline. The writer also
# blocks every implant layer in use, which would give the top a block marked
# with all three thresholds at once and tells its router nothing, so those
# obstructions are dropped. The GDS carries the real implants.
if {$corner eq "SS"} {
  set implants {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
      lappend implants [$layer getName]
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/uoc_way.lef.full

  set input  [open $views/uoc_way.lef.full]
  set output [open $views/uoc_way.lef w]
  set skip   0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer in $implants}]
    } elseif {[regexp {^\s*END\b} $line]} {
      set skip 0
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $views/uoc_way.lef.full
}
