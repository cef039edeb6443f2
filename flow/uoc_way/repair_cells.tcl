# ==========================================================================
# repair_cells.tcl : uoc_way cells and prices for repair
# ==========================================================================

# SLVT stays barred, as liberty.tcl sets it, except in the second step of
# each setup repair. In one step with SLVT free, repair made 1,500 of the
# 1,900 port buffers SLVT, where LVT meets all request and fill feed-throughs
# but a few. Leakage is priced as well. The select chain and its E4 paths
# still need SLVT port buffers and muxes.
flow_price_leakage 0.5

# Setup repair in LVT, then with SLVT on the paths that still fail. The
# second step runs only on a miss, since it would otherwise resize every
# cell short of the margin.
proc repair_setup_in_steps {margin} {
  repair_timing -setup -setup_margin $margin
  if {[sta::worst_slack -max] < 0} {
    unset_dont_use *_ASAP7_75t_SL
    flow_repair_setup_few_cells $margin
    set_dont_use *_ASAP7_75t_SL
  }
}
