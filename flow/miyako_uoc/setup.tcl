# ==========================================================================
# setup.tcl : libraries, views and settings of the top level
# ==========================================================================

set flow_dir [file dirname [info script]]
set out_dir  $::env(OUT_DIR)

source $flow_dir/../common/liberty.tcl
read_liberty $::env(UOC_WAY_LIB)

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
