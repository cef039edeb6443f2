# ============================================================================
# pnr_hooks.tcl : place-and-route commands beyond OpenROAD's
# ============================================================================
#
# The layout scripts in flow/ keep to OpenROAD's commands. The three steps
# below use commands that laypnr adds to OpenROAD's set; the scripts call
# them by these procedures, which flow/common/liberty.tcl loads from
# $PNR_HOOKS (set in tools/tools.mk).

# Align the routing tracks of every layer with the die and the rows, after
# make_tracks
proc flow_align_tracks {} {
    align_tracks
}

# Even out a built clock tree; max_skew in the SDC's unit, or empty for the
# command's own bound
proc flow_even_clock_tree {{max_skew {}}} {
    if {$max_skew eq ""} {
        repair_clock_tree
    } else {
        repair_clock_tree -max_skew $max_skew
    }
}

# Repair setup and hold on detailed routes: resize and buffer with margins
# in the SDC's unit, extract with the rules file, and reroute what changed
# between the two layers given
proc flow_repair_routed {setup_margin hold_margin rules bottom_layer top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Extract the routed wires for the timer with the kit's rules file
proc flow_extract {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing -ext_model_file $rules
}

# Extract the routed wires with their couplings, for write_spef
proc flow_extract_for_spef {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -ext_model_file $rules
}

# The router's checker on the routed database, markers into report
proc flow_check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Clock tree with a bound on skew, in the SDC's unit
proc flow_clock_tree {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# Repair of slew, load and fanout that also buffers inputs held by case
# analysis (scan_en gets its buffer tree)
proc flow_repair_design_case_ports {} {
    repair_design -case_ports
}

# Setup repair that changes as few cells as it can, margin in the SDC's unit
proc flow_repair_setup_few_cells {margin} {
    repair_timing -setup -few_cells -setup_margin $margin
}

# Price leakage in repair, weight against area
proc flow_price_leakage {weight} {
    set_opt_config -area_per_power $weight
}
