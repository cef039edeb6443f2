# ==========================================================================
# rc.tcl : layer resistance and capacitance for estimates
# ==========================================================================

source $platform_dir/setRC.tcl

# The platform gives the power-only layers no resistance, which stops grid
# analysis: use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

set_routing_layers -signal M2-M7 -clock M4-M7

# Share of the tracks that global route holds back for the detailed router,
# read by the routability-driven placer as well. The lower layers keep a
# quarter for pin access. Above them a quarter left the strip's west end
# short on M6, where every wire between the strip and the west column runs.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
