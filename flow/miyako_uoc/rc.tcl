# ==========================================================================
# rc.tcl : layer resistance and capacitance for estimates
# ==========================================================================

source $platform_dir/setRC.tcl

# The platform gives the power-only layers no resistance, which stops grid
# analysis: use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

set_routing_layers -signal M2-M7 -clock M4-M7
