# ==========================================================================
# views.tcl : miyako_uoc abstract and timing model of one corner
# ==========================================================================

source [file dirname [info script]]/setup.tcl

set views $out_dir/views
file mkdir $views

read_db $::env(IN_DB)

# Timing model
# The SDC leaves out the port drivers, and its port budgets follow the
# clock arrivals, so it is read again once the wires are extracted.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set rules $platform_dir/rcx_patterns.rules
flow_extract $rules
read_sdc $::env(SDC)
flow_extract $rules

# The integrating level derates the model's arcs itself
unset_timing_derate

write_timing_model -library_name miyako_uoc_$corner $views/miyako_uoc_$corner.lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# The abstract blocks M1 to M7 over the whole outline. Obstructions on the
# implant layers are dropped, as in the partition's abstract, because they
# would mark the block with all three thresholds at once. The GDS carries
# the real implants.
if {$corner eq "SS"} {
    set implants {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "IMPLANT"} {
            lappend implants [$layer getName]
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/miyako_uoc.lef.full

    set input  [open $views/miyako_uoc.lef.full]
    set output [open $views/miyako_uoc.lef w]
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
    file delete $views/miyako_uoc.lef.full
}
