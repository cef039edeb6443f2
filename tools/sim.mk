# ============================================================================
# sim.mk : simulator command lines of the test benches
# ============================================================================

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------

# $(1) top module, $(2) defines, $(3) files and plusargs. The netlist form
# runs the kit's cell models without their specify blocks, so every cell
# has zero delay and every register starts unknown.
sim_rtl     = $(SIM) sim $(SIM_FLAGS) --top $(1) $(addprefix -D,$(2)) $(3)
sim_netlist = $(SIM) sim $(SIM_FLAGS) -nospecify --top $(1) $(addprefix -D,$(2)) $(3)

# Seconds that one bench may run before it counts as failed
SIM_TIME_LIMIT := 300

# Log lines left out when a bench's log is printed: the warnings on the
# kit's models, which every run repeats
SIM_LOG_NOISE := ^/.*: warning:|^$(SIM): warning:
