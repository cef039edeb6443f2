# ==========================================================================
# repair_cells.tcl : uoc_way cells and prices for repair
# ==========================================================================

# The select chain meets its 150 ps feed-through only with low-threshold
# port buffers and muxes, so repair may take SLVT cells here. Leakage is
# priced, so that the share stays well under the limit of 32%.
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_opt_config -area_per_power 0.5
