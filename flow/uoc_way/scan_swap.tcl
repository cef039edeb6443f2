# ==========================================================================
# scan_swap.tcl : uoc_way flops to scan flops
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/4_pins.odb
source flow/common/scan.tcl

scan_swap_flops scan_en

write_db $build/5_scan_swap.odb
