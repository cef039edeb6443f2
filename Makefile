# ============================================================================
# Makefile : MIYAKO-UOC build from RTL to sign-off
# ============================================================================

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/synth.mk
include tools/equiv.mk
include flow/uoc_way.mk
include flow/miyako_uoc.mk

SIGNOFF := signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: all synth-way synth-top

all: synth-way synth-top

synth-way: build/uoc_way/synth.v
synth-top: build/miyako_uoc/synth.v

# ----------------------------------------------------------------------------
# Early sign-off on the synthesized netlists
# ----------------------------------------------------------------------------

.PHONY: early early-way early-top

early: early-way early-top

early-way: build/uoc_way/synth.v
	$(SIGNOFF) run signoff/uoc_way.toml --early build/uoc_way/synth.v --out build/signoff_early_way

early-top: build/miyako_uoc/synth.v
	$(SIGNOFF) run signoff/miyako_uoc.toml --early build/miyako_uoc/synth.v --out build/signoff_early_top
