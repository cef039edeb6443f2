# ============================================================================
# Makefile : MIYAKO-UOC build from RTL to sign-off
# ============================================================================

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/synth.mk
include tools/equiv.mk
include flow/uoc_way.mk
include flow/miyako_uoc.mk
include flow/handoff.mk
include tests/tests.mk
include dft/dft.mk
include dft/xcheck.mk
include dft/stil.mk

SIGNOFF := signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: all synth-way synth-top

all: synth-way synth-top

synth-way: build/uoc_way/synth.v
synth-top: build/miyako_uoc/synth.v build/miyako_uoc_base/synth.v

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

GATE_TOP      ?= build/miyako_uoc
GATE_DIR      ?= build/gate

$(MODES:%=gate-top-%): gate-top-%: $(GATE_TOP)/final.odb
	@mkdir -p $(GATE_DIR)
	$(GATE_ENV) ODB=$(GATE_TOP)/final.odb SDC=constraints/miyako_uoc_$*.sdc STAGE=routed \
	  DRC_REPORT=$(GATE_TOP)/reports/final_drc.rpt VIEWS="$(WAY_VIEWS)" \
	  $(PNR) $(PNR_FLAGS) -log $(GATE_DIR)/miyako_uoc_$*.log scripts/flow_checks.tcl > /dev/null
	python3 scripts/flow_gate.py miyako_uoc_$* routed $(GATE_DIR)/miyako_uoc_$*.log signoff/pending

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
	LEVEL=uoc_way DEF=$< FLOW_DIR=flow/uoc_way PIN_ORDER=$(UOC_WAY_PIN_ORDER) $(LAYOUT_CHECK)

LAYOUT_TOP ?= build/miyako_uoc

check-layout-top: $(LAYOUT_TOP)/final.def build/uoc_way/views/uoc_way.lef
	LEVEL=miyako_uoc DEF=$< FLOW_DIR=flow/miyako_uoc PIN_ORDER=$(MIYAKO_UOC_PIN_ORDER) \
	  PARTITION_LEF=build/uoc_way/views/uoc_way.lef $(LAYOUT_CHECK)

# The check must fail on a partition whose slot-data macros face the outline,
# and on a pin order with one row moved by a track, one dropped and one
# added for no port
check-layout-bad: build/uoc_way/final.def pin-order-bad
	@mkdir -p build/layout_bad
	sed -E -f tests/cases/layout_macro_flipped.sed $< > build/layout_bad/flipped.def
	! LEVEL=uoc_way DEF=build/layout_bad/flipped.def FLOW_DIR=flow/uoc_way PIN_ORDER=$(UOC_WAY_PIN_ORDER) \
	  $(LAYOUT_CHECK) > build/layout_bad/check.log 2>&1
	grep -q "^FAIL macro_orientation" build/layout_bad/check.log
	! LEVEL=uoc_way DEF=$< FLOW_DIR=flow/uoc_way PIN_ORDER=build/layout_bad/pin_order.csv \
	  $(LAYOUT_CHECK) > build/layout_bad/pin_order.log 2>&1
	grep "^FAIL pin_order .*req_valid_in" build/layout_bad/pin_order.log
	grep "^FAIL pin_order_rows .*hit.*spare_in" build/layout_bad/pin_order.log

# The pins stage must stop on the same pin order
.PHONY: pin-order-bad
pin-order-bad: build/uoc_way/3_pdn.odb
	@mkdir -p build/layout_bad
	sed -E -f tests/cases/pin_order_moved.sed $(UOC_WAY_PIN_ORDER) > build/layout_bad/pin_order.csv
	! cmp -s $(UOC_WAY_PIN_ORDER) build/layout_bad/pin_order.csv
	! $(uoc_way_env) CORNER=SS PIN_ORDER=build/layout_bad/pin_order.csv OUT_DB=build/layout_bad/4_pins.odb \
	  $(uoc_way_pnr) $(UOC_WAY_FLOW)/pins.tcl > build/layout_bad/pins.log 2>&1
	grep "1 ports without a row (hit) and 1 rows that name no port (spare_in)" build/layout_bad/pins.log

# ----------------------------------------------------------------------------
# DRC markers of the top's sign-off inside the partitions' SRAMs
# ----------------------------------------------------------------------------

# Sign-off's deck at the top leaves the SRAMs inside the partitions' GDS
# empty, so the partitions' M4-M5 supply vias onto the SRAM pins read as
# M4.W.3 markers there. The check passes only where every such marker lies
# inside an SRAM's M4 supply pin (scripts/drc_markers.py).
TOP_DRC_MARKERS ?= build/signoff/miyako_uoc/drc/violations.txt
SRAM_LEF_DIR    := $(PLATFORM_DIR)/lef

.PHONY: drc-markers-top drc-markers-bad

DRC_MARKERS_GDS ?= build/miyako_uoc/final.gds

drc-markers-top: $(DRC_MARKERS_GDS)
	$(PYTHON_EXE) scripts/drc_markers.py $(TOP_DRC_MARKERS) $< $(SRAM_LEF_DIR)

# The check must fail on a marker in the west column
drc-markers-bad: build/miyako_uoc/final.gds
	! $(PYTHON_EXE) scripts/drc_markers.py tests/cases/drc_marker_outside.txt $< $(SRAM_LEF_DIR) \
	  > build/drc_markers_bad.log 2>&1
	grep "^FAIL drc_markers: 1 of 1" build/drc_markers_bad.log

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# Each level's routed wires, extracted once; the kit has one set of rules
build/uoc_way/final.spef: build/uoc_way/final.odb flow/common/spef.tcl flow/common/liberty.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS IN_DB=$< OUT_SPEF=$@ \
	  $(PNR) $(PNR_FLAGS) -log build/uoc_way/logs/spef.log flow/common/spef.tcl > /dev/null

build/miyako_uoc/final.spef: build/miyako_uoc/final.odb flow/common/spef.tcl flow/common/liberty.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS IN_DB=$< OUT_SPEF=$@ \
	  $(PNR) $(PNR_FLAGS) -log build/miyako_uoc/logs/spef.log flow/common/spef.tcl > /dev/null

# OpenSTA times the two levels with the partitions kept as instances
STA          := sta
FLAT_CORNERS := SS FF
FLAT_RUNS    := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_COPIES  := 8
FLAT_TOP     ?= build/miyako_uoc
FLAT_INPUTS  := $(FLAT_TOP)/final.v $(FLAT_TOP)/final.spef build/uoc_way/final.v build/uoc_way/final.spef
FLAT_WAY_SPEF ?= build/uoc_way/flat.spef
FLAT_DIR     ?= build/flat

# read_spef -path drops the coupling capacitors on the partition's port
# nodes, so the flat runs read a copy with those grounded on the node
build/uoc_way/flat.spef: build/uoc_way/final.spef scripts/spef_ground_ports.py
	python3 scripts/spef_ground_ports.py $< $@

# $(1) mode, $(2) corner, $(3) partition parasitics, $(4) output folder
flat_run = mkdir -p $(4) && PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(2) MODE=$(1) \
  TOP_NETLIST=$(FLAT_TOP)/final.v TOP_SPEF=$(FLAT_TOP)/final.spef \
  WAY_NETLIST=build/uoc_way/final.v WAY_SPEF=$(3) REPORT=$(4)/$(1)_$(2).rpt \
  $(STA) -no_splash -exit scripts/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1; \
  python3 scripts/flat_gate.py $(4)/$(1)_$(2).log signoff/pending --mode $(1) --corner $(2) \
  --copies $(FLAT_COPIES)

.PHONY: flat flat-bad $(FLAT_RUNS:%=flat-%)

flat: $(FLAT_RUNS:%=flat-%)

$(FLAT_RUNS:%=flat-%): flat-%: $(FLAT_INPUTS) $(FLAT_WAY_SPEF) scripts/flat_timing.tcl scripts/flat_gate.py
	@$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_WAY_SPEF),$(FLAT_DIR))

# The check must fail on partition parasitics whose resistances are read in
# kilo-ohms, a thousand times too high, on the partition's own SPEF, whose
# port-node couplings the flat run drops, on clock pins left unreached, and
# on the APB clock pins counted under core_clk as well as apb_clk in func.
# The bad runs call the recipe itself, not make, so that no layout is
# rebuilt for them.
flat-bad: $(FLAT_INPUTS) build/uoc_way/flat.spef flat-func-SS flat-shift-SS
	@mkdir -p build/flat_bad
	sed 's/^\*R_UNIT 1 OHM/*R_UNIT 1 KOHM/' build/uoc_way/flat.spef > build/flat_bad/uoc_way.spef
	grep -q '^\*R_UNIT 1 KOHM' build/flat_bad/uoc_way.spef
	! ( $(call flat_run,func,SS,build/flat_bad/uoc_way.spef,build/flat_bad) ) > build/flat_bad/flat.log 2>&1
	grep "^FAIL flow_flat_func_SS_setup" build/flat_bad/flat.log
	! ( $(call flat_run,func,SS,build/uoc_way/final.spef,build/flat_bad/ports) ) > build/flat_bad/ports.log 2>&1
	grep "^FAIL flow_flat_func_SS_pin_caps" build/flat_bad/ports.log
	sed 's/^CHECK clock_pins_unreached 0$$/CHECK clock_pins_unreached 14616/' $(FLAT_DIR)/shift_SS.log > build/flat_bad/shift_SS.log
	grep -q '^CHECK clock_pins_unreached 14616$$' build/flat_bad/shift_SS.log
	! python3 scripts/flat_gate.py build/flat_bad/shift_SS.log signoff/pending --mode shift --corner SS \
	  --copies $(FLAT_COPIES) > build/flat_bad/sinks.log 2>&1
	grep "^FAIL flow_flat_shift_SS_sinks" build/flat_bad/sinks.log
	sed -E -f tests/cases/flat_apb_pins_on_core_clk.sed $(FLAT_DIR)/func_SS.log > build/flat_bad/func_SS_apb.log
	grep -q '^CLOCK core_clk clk pins 29215 ' build/flat_bad/func_SS_apb.log
	! python3 scripts/flat_gate.py build/flat_bad/func_SS_apb.log signoff/pending --mode func --corner SS \
	  --copies $(FLAT_COPIES) > build/flat_bad/clocks.log 2>&1
	grep "^FAIL flow_flat_func_SS_clocks" build/flat_bad/clocks.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci step-scripts step-scripts-bad

ci:
	bash scripts/ci.sh

# Exit status of scripts/ci.sh and scripts/signoff.sh, each run with
# stand-in make and signoff commands: 0 when every step passes, 1 when a
# step fails or writes no line. The bad inputs are scripts/signoff.sh with
# a count of passed steps written as a number one too high, and with a
# tally that counts failed steps only.
step-scripts:
	bash scripts/check_step_script.sh scripts/signoff.sh build/step_script/signoff
	bash scripts/check_step_script.sh scripts/ci.sh build/step_script/ci

step-scripts-bad:
	@mkdir -p build/step_script_bad
	sed -f tests/cases/step_tally_fixed_count.sed scripts/signoff.sh > build/step_script_bad/fixed_count.sh
	grep -q '"$$passed" -eq 19' build/step_script_bad/fixed_count.sh
	! bash scripts/check_step_script.sh build/step_script_bad/fixed_count.sh build/step_script_bad/fixed_count \
	  > build/step_script_bad/fixed_count.log 2>&1
	grep "^FAIL all_pass" build/step_script_bad/fixed_count.log
	sed -f tests/cases/step_tally_failures_only.sed scripts/signoff.sh > build/step_script_bad/failures_only.sh
	grep -q '^\[ "$$failed" -eq 0 \]$$' build/step_script_bad/failures_only.sh
	! bash scripts/check_step_script.sh build/step_script_bad/failures_only.sh build/step_script_bad/failures_only \
	  > build/step_script_bad/failures_only.log 2>&1
	grep "^FAIL missing_line" build/step_script_bad/failures_only.log

# ----------------------------------------------------------------------------
# Full sign-off, outside continuous integration
# ----------------------------------------------------------------------------

.PHONY: signoff

signoff:
	bash scripts/signoff.sh
