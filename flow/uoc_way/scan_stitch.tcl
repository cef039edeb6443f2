# ==========================================================================
# scan_stitch.tcl : uoc_way scan chains by placement
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/6_global_place.odb
source flow/common/scan.tcl

# One chain per scan_in port
scan_stitch_chains [llength [get_ports scan_in*]] DLLx1_ASAP7_75t_R

write_db $build/7_scan_stitch.odb
