# ============================================================================
# Makefile : MIYAKO-UOC build from RTL to sign-off
# ============================================================================

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/synth.mk
include tools/equiv.mk
include flow/uoc_way.mk
include flow/miyako_uoc.mk
include tests/tests.mk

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

# ----------------------------------------------------------------------------
# Flow gate: constraints, legality, supplies, routing and slack per mode
# ----------------------------------------------------------------------------

MODES         := func shift capture bist
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
GATE_ENV      := PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS THREADS=4
WAY_VIEWS     := build/uoc_way/views/uoc_way_SS.lib
TOP_PLACED    := build/miyako_uoc/8_detail_place

.PHONY: gate-way gate-top $(MODES:%=gate-way-%) $(MODES:%=gate-top-%)

gate-way: $(MODES:%=gate-way-%)
gate-top: $(MODES:%=gate-top-%)

$(MODES:%=gate-way-%): gate-way-%: build/uoc_way/final.odb
	@mkdir -p build/gate
	$(GATE_ENV) ODB=build/uoc_way/final.odb SDC=constraints/uoc_way_$*.sdc STAGE=routed \
	  DRC_REPORT=build/uoc_way/reports/route_drc.rpt \
	  $(PNR) $(PNR_FLAGS) -log build/gate/uoc_way_$*.log scripts/flow_checks.tcl > /dev/null
	python3 scripts/flow_gate.py uoc_way_$* routed build/gate/uoc_way_$*.log signoff/pending

$(MODES:%=gate-top-%): gate-top-%: $(TOP_PLACED).odb
	@mkdir -p build/gate
	$(GATE_ENV) ODB=$(TOP_PLACED).odb SDC=constraints/miyako_uoc_$*.sdc STAGE=placed \
	  VIEWS="$(WAY_VIEWS)" \
	  $(PNR) $(PNR_FLAGS) -log build/gate/miyako_uoc_$*.log scripts/flow_checks.tcl > /dev/null
	python3 scripts/flow_gate.py miyako_uoc_$* placed build/gate/miyako_uoc_$*.log signoff/pending

# ----------------------------------------------------------------------------
# Early sign-off on the layouts
# ----------------------------------------------------------------------------

.PHONY: early-way-layout early-top-layout

early-way-layout: build/uoc_way/final.def
	$(SIGNOFF) run signoff/uoc_way.toml --early build/uoc_way/final.def --out build/signoff_early_way_layout

early-top-layout: $(TOP_PLACED).def
	$(SIGNOFF) run signoff/miyako_uoc.toml --early $(TOP_PLACED).def --out build/signoff_early_top_layout

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the layouts
# ----------------------------------------------------------------------------

LAYOUT_CHECK := PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -no_init -exit scripts/check_layout.tcl

.PHONY: check-layout-way check-layout-top check-layout-bad

check-layout-way: build/uoc_way/final.def
	LEVEL=uoc_way DEF=$< FLOW_DIR=flow/uoc_way $(LAYOUT_CHECK)

check-layout-top: $(TOP_PLACED).def build/uoc_way/views/uoc_way.lef
	LEVEL=miyako_uoc DEF=$< FLOW_DIR=flow/miyako_uoc PARTITION_LEF=build/uoc_way/views/uoc_way.lef $(LAYOUT_CHECK)

# The check must fail on a partition whose slot-data macros face the outline
check-layout-bad: build/uoc_way/final.def
	@mkdir -p build/layout_bad
	sed -E -f tests/cases/layout_macro_flipped.sed $< > build/layout_bad/flipped.def
	! LEVEL=uoc_way DEF=build/layout_bad/flipped.def FLOW_DIR=flow/uoc_way $(LAYOUT_CHECK) > build/layout_bad/check.log 2>&1
	grep -q "^FAIL macro_orientation" build/layout_bad/check.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Full sign-off, outside continuous integration
# ----------------------------------------------------------------------------

.PHONY: signoff

signoff:
	bash scripts/signoff.sh
