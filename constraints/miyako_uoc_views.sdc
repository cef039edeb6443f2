# ============================================================================
# miyako_uoc_views.sdc : top level, functional mode for timing views
# ============================================================================

# The views are written from the functional constraints without port
# drivers, so that no driver delay on clk can enter the model's arcs. The
# shared file sets the drivers unconditionally, so set_driving_cell is made
# a no-op while the functional file is read, and restored afterwards.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] miyako_uoc_func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
