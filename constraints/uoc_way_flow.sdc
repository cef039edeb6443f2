# ============================================================================
# uoc_way_flow.sdc : way partition, layout constraints of all modes
# ============================================================================

# The layout stages time the union of the sign-off modes at 952 ps. scan_en
# and test_mode stay free, so that the func and capture paths are repaired
# together, with both legs of every collar multiplexer and of the BIST
# select, and the collar and observe clock gates pass the clock.
set mode        flow
set core_period 952

source [file join [file dirname [info script]] uoc_way.sdc]

# Every sign-off mode holds both ports by case analysis. scan_en changes
# only between shift and capture, and test_mode only on entering or leaving
# test, so no timed path starts at them.
set_false_path -from [get_ports {scan_en test_mode}]
