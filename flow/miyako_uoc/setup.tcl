# ==========================================================================
# setup.tcl : libraries, views and settings of the top level
# ==========================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(OUT_DIR)

# The partition's view of each corner, read as the cells' are
source $flow_dir/../common/liberty.tcl
foreach corner_name $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
    read_liberty {*}$corner_option $::env(UOC_WAY_VIEWS)/uoc_way_$corner_name.lib
}

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
