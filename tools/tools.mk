# ============================================================================
# tools.mk : tool commands and common options
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR           := laypnr
PNR_THREADS   := 8
PNR_FLAGS     := -no_splash -exit -threads $(PNR_THREADS)
# Procedures that wrap the commands the tool adds to OpenROAD's set; the
# layout scripts load them from this path
PNR_HOOKS     := tools/pnr_hooks.tcl
export PNR_HOOKS

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM           := poppy
SIM_THREADS   := 4
SIM_FLAGS     := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_FLAGS   := --threads $(EQUIV_THREADS)

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

.PHONY: check-tools

check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "synthesis: $(SYNTH_VERSION)"
