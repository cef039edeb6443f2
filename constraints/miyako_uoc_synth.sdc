# ============================================================================
# miyako_uoc_synth.sdc : synthesis budgets of the fill pipe
# ============================================================================

# The set state lies in the south strip, 110 to 150 um from the insertion
# buffer and the compaction engine in the west column. Synthesis alone gets
# these budgets, so that about 250 ps of each period is left for the wire
# between the units. Layout and sign-off time the paths at the full period.
set fill_pipe_budget 700

set set_state  [get_cells u_core.u_set_state.*]
set compaction [get_cells u_core.u_compaction.*]

set_max_delay $fill_pipe_budget -from [get_cells u_core.u_insert_buffer.*] -to $set_state
set_max_delay $fill_pipe_budget -from $compaction                          -to $set_state
set_max_delay $fill_pipe_budget -from [get_cells u_core_reset_sync.*]      -to $set_state
set_max_delay $fill_pipe_budget -from $set_state                           -to $compaction
