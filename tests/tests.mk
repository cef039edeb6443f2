# ============================================================================
# tests.mk : scan, four-state and BIST simulations
# ============================================================================

include tools/sim.mk

TESTS_BUILD     := build/tests
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     := $(TESTS_BUILD)/cells/asap7_cells.v
SRAM_MODELS     := models/fakeram7_64x256.sv models/fakeram7_64x28.sv

WAY_NETLIST     ?= build/uoc_way/final.v
TOP_NETLIST     ?= $(firstword $(wildcard build/miyako_uoc/final.v) build/miyako_uoc/8_detail_place.v)

# Fails the recipe when an input netlist or model is missing
tests_need = @for file in $(1); do \
  test -s $$file || { echo "FAIL missing $$file"; exit 1; }; done

# $(1) run folder, $(2) simulator command line. The run starts in an empty
# folder, so that no result of an earlier run can be read.
tests_run = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  timeout $(SIM_TIME_LIMIT) $(2) > sim.log 2>&1 || \
  { status=$$?; tail -n 20 sim.log; echo "FAIL simulation ended with $$status"; exit 1; }

# $(1) report, $(2) command. The report is printed and kept.
tests_report = $(2) > $(1); status=$$?; cat $(1); exit $$status

tests_abs = $(abspath $(1))

.PHONY: scan-sim-way scan-sim-top scan-sim-bad fourstate-top fourstate-netlist \
        fourstate-bad bist-netlist bist-bad tests tests-bad

tests: scan-sim-way scan-sim-top fourstate-top fourstate-netlist bist-netlist
tests-bad: scan-sim-bad fourstate-bad bist-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(CELL_MODELS): tests/scan/cells.py
	@mkdir -p $(dir $@)
	python3 tests/scan/cells.py $(KIT_CELL_MODELS) $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Each chain is filled and then unloaded once, with a margin beyond the
# longest chain of the level.
SCAN_CYCLES_WAY := 600
SCAN_CYCLES_TOP := 2400

SCAN_WAY_RUN    ?= $(TESTS_BUILD)/scan_way
SCAN_TOP_RUN    ?= $(TESTS_BUILD)/scan_top

scan-sim-way: $(CELL_MODELS)
	$(call tests_need,$(WAY_NETLIST) $(SRAM_MODELS))
	$(call tests_run,$(SCAN_WAY_RUN),\
	  $(call sim_netlist,scan_shift_tb,SCAN_WAY,+cycles=$(SCAN_CYCLES_WAY) \
	  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(WAY_NETLIST) tests/scan/scan_shift_tb.sv)))
	$(call tests_report,$(SCAN_WAY_RUN)/chains.txt,\
	  python3 tests/scan/chains.py $(SCAN_WAY_RUN)/shift.txt --netlist $(WAY_NETLIST))

scan-sim-top: $(CELL_MODELS)
	$(call tests_need,$(TOP_NETLIST) $(WAY_NETLIST) $(SRAM_MODELS))
	@echo "top netlist: $(TOP_NETLIST)"
	$(call tests_run,$(SCAN_TOP_RUN),\
	  $(call sim_netlist,scan_shift_tb,SCAN_TOP,+cycles=$(SCAN_CYCLES_TOP) \
	  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(WAY_NETLIST) $(TOP_NETLIST) tests/scan/scan_shift_tb.sv)))
	$(call tests_report,$(SCAN_TOP_RUN)/chains.txt,\
	  python3 tests/scan/chains.py $(SCAN_TOP_RUN)/shift.txt --netlist $(TOP_NETLIST) --way $(WAY_NETLIST))

# The shift test must fail on a partition whose first scan input is open
scan-sim-bad:
	$(call tests_need,$(WAY_NETLIST))
	@mkdir -p $(TESTS_BUILD)/bad
	sed -E -f tests/cases/scan_link_cut.sed $(WAY_NETLIST) > $(TESTS_BUILD)/bad/way_link_cut.v
	! $(MAKE) --no-print-directory scan-sim-way WAY_NETLIST=$(TESTS_BUILD)/bad/way_link_cut.v \
	  SCAN_WAY_RUN=$(TESTS_BUILD)/bad/scan_way > $(TESTS_BUILD)/bad/scan.log 2>&1
	grep "^FAIL chain" $(TESTS_BUILD)/bad/scan.log

# ----------------------------------------------------------------------------
# BIST on the netlist
# ----------------------------------------------------------------------------

BIST_RUN    ?= $(TESTS_BUILD)/bist
BIST_SRAMS  ?= $(SRAM_MODELS)

bist-netlist: $(CELL_MODELS)
	$(call tests_need,$(TOP_NETLIST) $(WAY_NETLIST) $(BIST_SRAMS))
	@echo "top netlist: $(TOP_NETLIST)"
	$(call tests_run,$(BIST_RUN),\
	  $(call sim_netlist,bist_tb,,\
	  $(call tests_abs,$(CELL_MODELS) $(BIST_SRAMS) $(WAY_NETLIST) $(TOP_NETLIST) tests/bist/bist_tb.sv)))
	@grep -vE "$(SIM_LOG_NOISE)" $(BIST_RUN)/sim.log
	@grep -q "^PASS BIST" $(BIST_RUN)/sim.log || { echo "FAIL no verdict in $(BIST_RUN)/sim.log"; exit 1; }

# BIST must fail with a slot-data model that holds one bit of one row at 0
bist-bad:
	@mkdir -p $(TESTS_BUILD)/bad
	sed -f tests/cases/sram_stuck_bit.sed models/fakeram7_64x256.sv > $(TESTS_BUILD)/bad/fakeram7_64x256.sv
	! $(MAKE) --no-print-directory bist-netlist BIST_RUN=$(TESTS_BUILD)/bad/bist \
	  BIST_SRAMS="$(TESTS_BUILD)/bad/fakeram7_64x256.sv models/fakeram7_64x28.sv" \
	  > $(TESTS_BUILD)/bad/bist.log 2>&1
	grep "FAIL BIST fail" $(TESTS_BUILD)/bad/bist.log

# ----------------------------------------------------------------------------
# Four-state control outputs
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) simulator command line without the order, $(3)
# orders. Each order is one run in a folder of its own.
define fourstate_runs
@rm -rf $(1)
@for order in $(3); do \
  run=$(1)/$$(echo $$order | tr , _); \
  ( $(call tests_run,$$run,$(2) +order=$$order) ) || exit 1; \
  grep -vE "$(SIM_LOG_NOISE)" $$run/sim.log; \
  grep -q "^PASS no control output unknown" $$run/sim.log || { echo "FAIL no verdict in $$run/sim.log"; exit 1; }; \
done
endef

# The RTL sees the three resets together, then each alone from the unknown
# start in two orders.
FOURSTATE_ORDERS := together core,apb,tap tap,apb,core
FOURSTATE_RUN    ?= $(TESTS_BUILD)/fourstate
FOURSTATE_RTL    ?= $(wildcard rtl/*.sv)

fourstate-top: $(CELL_MODELS)
	$(call tests_need,$(FOURSTATE_RTL) $(SRAM_MODELS))
	$(call fourstate_runs,$(FOURSTATE_RUN),\
	  $(call sim_rtl,fourstate_tb,,\
	  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(FOURSTATE_RTL) tests/fourstate/fourstate_tb.sv)),\
	  $(FOURSTATE_ORDERS))

# The netlist is reset with the core domain last. A core reset alone while
# the APB or TAP domain is still unknown leaves the scheduler unknown, since
# the requests from those domains are unknown too.
FOURSTATE_NETLIST_ORDERS := together tap,apb,core apb,tap,core
FOURSTATE_NETLIST_RUN    ?= $(TESTS_BUILD)/fourstate_netlist

fourstate-netlist: $(CELL_MODELS)
	$(call tests_need,$(TOP_NETLIST) $(WAY_NETLIST) $(SRAM_MODELS))
	@echo "top netlist: $(TOP_NETLIST)"
	$(call fourstate_runs,$(FOURSTATE_NETLIST_RUN),\
	  $(call sim_netlist,fourstate_tb,,\
	  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(WAY_NETLIST) $(TOP_NETLIST) tests/fourstate/fourstate_tb.sv)),\
	  $(FOURSTATE_NETLIST_ORDERS))

# The check must fail when the lookup ready register loses its reset
fourstate-bad:
	@mkdir -p $(TESTS_BUILD)/bad
	sed -f tests/cases/reset_lost.sed rtl/uoc_lookup_port.sv > $(TESTS_BUILD)/bad/uoc_lookup_port.sv
	! $(MAKE) --no-print-directory fourstate-top FOURSTATE_RUN=$(TESTS_BUILD)/bad/fourstate \
	  FOURSTATE_RTL="$(filter-out rtl/uoc_lookup_port.sv,$(wildcard rtl/*.sv)) $(TESTS_BUILD)/bad/uoc_lookup_port.sv" \
	  > $(TESTS_BUILD)/bad/fourstate.log 2>&1
	grep "^lookup_ready\|FAIL" $(TESTS_BUILD)/bad/fourstate.log
