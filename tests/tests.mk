# ============================================================================
# tests.mk : scan, four-state and BIST simulations
# ============================================================================

include tools/sim.mk

TESTS_BUILD     ?= build/tests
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

.PHONY: scan-sim-way scan-sim-top scan-sim-bad capture-sim-way capture-sim-top \
        capture-sim-bad fourstate-top fourstate-netlist fourstate-bad bist-netlist \
        bist-bad bist-bad-data bist-bad-meta bist-bad-tag bist-bad-held bist-bad-element5 \
        bench-ways5 bench-ways5-bad bist-reset-bad bench-sync-skew bench-sync-skew-bad \
        snapshot-reset-bad test-logic test-logic-way test-logic-sync test-logic-bad tests tests-bad

tests: scan-sim-way scan-sim-top capture-sim-way capture-sim-top fourstate-top \
       fourstate-netlist bist-netlist bench-ways5 bench-sync-skew test-logic
tests-bad: scan-sim-bad capture-sim-bad fourstate-bad bist-bad bench-ways5-bad \
           bist-reset-bad bench-sync-skew-bad snapshot-reset-bad test-logic-bad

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
SCAN_CYCLES_WAY := 720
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
# Scan capture
# ----------------------------------------------------------------------------

# Way pattern 3 and top pattern 2 load a lookup that hits in every way.
# Way pattern 5 holds rst high through the capture. Top patterns 6 and 7
# capture at the shift rate with presetn high, the others at speed with
# the APB domain in reset.
CAPTURE_SEED         := 1105
CAPTURE_WAY_PATTERNS := 6
CAPTURE_WAY_HITS     := 3
CAPTURE_WAY_RESET    := 5
CAPTURE_WAY_KINDS    := at-speed at-speed at-speed hit at-speed rst
CAPTURE_TOP_PATTERNS := 8
CAPTURE_TOP_HITS     := 2
CAPTURE_TOP_SLOW     := 6
CAPTURE_TOP_KINDS    := at-speed at-speed hit at-speed at-speed at-speed apb apb
CAPTURE_FLIP         ?= -1

CAPTURE_WAY_RUN      ?= $(TESTS_BUILD)/capture_way
CAPTURE_TOP_RUN      ?= $(TESTS_BUILD)/capture_top
CAPTURE_RTL          ?= $(wildcard rtl/*.sv)
CAPTURE_BENCH        ?= tests/capture/capture_tb.sv

# $(1) run folder, $(2) defines of the level, $(3) plusargs, $(4) netlist
# files, $(5) setup options, $(6) pattern kinds. The setup folder holds the
# patterns and the register and memory paths that both benches include.
define capture_run
rm -rf $(1) && mkdir -p $(1)
python3 tests/capture/capture.py setup $(5) --seed $(CAPTURE_SEED) --out $(1)/setup
$(call tests_run,$(1)/rtl,\
  $(call sim_rtl,capture_tb,CAPTURE_RTL $(2),+setup=$(abspath $(1)/setup) +incdir+$(abspath $(1)/setup) $(3) \
  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(CAPTURE_RTL) $(CAPTURE_BENCH))))
$(call tests_run,$(1)/netlist,\
  $(call sim_netlist,capture_tb,$(2),+setup=$(abspath $(1)/setup) +incdir+$(abspath $(1)/setup) $(3) \
  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(4) $(CAPTURE_BENCH))))
$(call tests_report,$(1)/compare.txt,\
  python3 tests/capture/capture.py compare --setup $(1)/setup/capture.json \
  --rtl $(1)/rtl/results.txt --netlist-results $(1)/netlist/results.txt \
  --kinds $(6) --flip $(CAPTURE_FLIP))
endef

capture-sim-way: $(CELL_MODELS)
	$(call tests_need,$(WAY_NETLIST) $(SRAM_MODELS))
	@echo "way netlist: $(WAY_NETLIST)"
	$(call capture_run,$(CAPTURE_WAY_RUN),,+reset_pattern=$(CAPTURE_WAY_RESET),$(WAY_NETLIST),\
	  --netlist $(WAY_NETLIST) --patterns $(CAPTURE_WAY_PATTERNS) --hits $(CAPTURE_WAY_HITS),$(CAPTURE_WAY_KINDS))

capture-sim-top: $(CELL_MODELS)
	$(call tests_need,$(TOP_NETLIST) $(WAY_NETLIST) $(SRAM_MODELS))
	@echo "top netlist: $(TOP_NETLIST)"
	$(call capture_run,$(CAPTURE_TOP_RUN),CAPTURE_TOP,+slow_from=$(CAPTURE_TOP_SLOW),$(WAY_NETLIST) $(TOP_NETLIST),\
	  --netlist $(TOP_NETLIST) --way-netlist $(WAY_NETLIST) --patterns $(CAPTURE_TOP_PATTERNS) \
	  --hits $(CAPTURE_TOP_HITS),$(CAPTURE_TOP_KINDS))

# The comparison must fail when one expected bit of way pattern 2 is
# flipped, and when way pattern 0, which loads no lookup, is judged as a hit
capture-sim-bad:
	$(call tests_need,$(WAY_NETLIST))
	@mkdir -p $(TESTS_BUILD)/bad
	! $(MAKE) --no-print-directory capture-sim-way CAPTURE_FLIP=2 \
	  CAPTURE_WAY_RUN=$(TESTS_BUILD)/bad/capture_way > $(TESTS_BUILD)/bad/capture.log 2>&1
	grep "^FAIL pattern 2:" $(TESTS_BUILD)/bad/capture.log
	! python3 tests/capture/capture.py compare --setup $(TESTS_BUILD)/bad/capture_way/setup/capture.json \
	  --rtl $(TESTS_BUILD)/bad/capture_way/rtl/results.txt \
	  --netlist-results $(TESTS_BUILD)/bad/capture_way/netlist/results.txt \
	  --kinds hit > $(TESTS_BUILD)/bad/capture_hit.txt
	grep "^FAIL pattern 0: no hit in the RTL" $(TESTS_BUILD)/bad/capture_hit.txt

# ----------------------------------------------------------------------------
# BIST on the netlist
# ----------------------------------------------------------------------------

BIST_RUN      ?= $(TESTS_BUILD)/bist
BIST_SRAMS    ?= $(SRAM_MODELS)
BIST_PLUSARGS ?=
BIST_DESIGN   ?= $(WAY_NETLIST) $(TOP_NETLIST)
BIST_BENCH    := tests/bist/bist_tb.sv tests/march/march_monitor.sv

# A monitor bound into every macro counts the March operations, checks each
# read against the data last written to that row, and counts the writes
# that follow a read of the same row with the complement write data.
bist-netlist: $(CELL_MODELS)
	$(call tests_need,$(BIST_DESIGN) $(BIST_SRAMS))
	@echo "design: $(BIST_DESIGN)"
	$(call tests_run,$(BIST_RUN),\
	  $(call sim_netlist,bist_tb,,$(BIST_PLUSARGS) \
	  $(call tests_abs,$(CELL_MODELS) $(BIST_SRAMS) $(BIST_DESIGN) $(BIST_BENCH))))
	@grep -vE "$(SIM_LOG_NOISE)|^march " $(BIST_RUN)/sim.log
	@grep -q "^PASS BIST" $(BIST_RUN)/sim.log || { echo "FAIL no verdict in $(BIST_RUN)/sim.log"; exit 1; }
	$(call tests_report,$(BIST_RUN)/macros.txt,python3 tests/march/march_report.py $(BIST_RUN)/sim.log)

# BIST must fail on a stuck bit in one macro of one way, and the failing
# way and macro must be named. Each case edits one SRAM model and confines
# the fault to the macro that +stuck_macro names:
#   data  bit 100 of row 37 read as 0, a slot-data macro of way 5
#   meta  bit 27 of row 12 stored as 1, an offset and end macro of way 2
#   tag   bit 3 of row 50 read as 0, a tag macro of way 6
BIST_DATA_WAY   := 5
BIST_DATA_MACRO := g_bank[1].u_data
BIST_META_WAY   := 2
BIST_META_MACRO := g_bank[0].u_meta
BIST_TAG_WAY    := 6
BIST_TAG_MACRO  := g_bank[1].u_tag

# $(1) case, $(2) SRAM model, $(3) stuck-bit edit, $(4) way, $(5) macro
define bist_bad_case
@mkdir -p $(TESTS_BUILD)/bad/$(1)
sed -f tests/cases/$(3) models/$(2).sv | sed -f tests/cases/sram_stuck_macro.sed > $(TESTS_BUILD)/bad/$(1)/$(2).sv
grep -q 'stuck && addr_in' $(TESTS_BUILD)/bad/$(1)/$(2).sv
! $(MAKE) --no-print-directory bist-netlist BIST_RUN=$(TESTS_BUILD)/bad/$(1)/bist \
  BIST_SRAMS="$(TESTS_BUILD)/bad/$(1)/$(2).sv $(filter-out models/$(2).sv,$(SRAM_MODELS))" \
  BIST_PLUSARGS='+stuck_macro=bist_tb.dut.g_way[$(4)].u_way.$(5).u_macro' \
  > $(TESTS_BUILD)/bad/$(1)/bist.log 2>&1
grep "FAIL BIST fail" $(TESTS_BUILD)/bad/$(1)/bist/sim.log
python3 tests/march/march_report.py $(TESTS_BUILD)/bad/$(1)/bist/sim.log \
  --expect-fail $(4) '$(5)' > $(TESTS_BUILD)/bad/$(1)/macros.txt; \
  status=$$?; grep -v " ok$$" $(TESTS_BUILD)/bad/$(1)/macros.txt; exit $$status
endef

bist-bad: bist-bad-data bist-bad-meta bist-bad-tag bist-bad-held bist-bad-element5

bist-bad-data:
	$(call bist_bad_case,data,fakeram7_64x256,sram_stuck_bit.sed,$(BIST_DATA_WAY),$(BIST_DATA_MACRO))

bist-bad-meta:
	$(call bist_bad_case,meta,fakeram7_64x28,sram_64x28_cell_stuck_one.sed,$(BIST_META_WAY),$(BIST_META_MACRO))

bist-bad-tag:
	$(call bist_bad_case,tag,fakeram7_64x28,sram_64x28_read_stuck_zero.sed,$(BIST_TAG_WAY),$(BIST_TAG_MACRO))

# The transition count must fail on a BIST whose write data keeps the
# element's write value through the read. The edited controller runs in
# the RTL, since no netlist of it exists.
BIST_HELD := $(TESTS_BUILD)/bad/held

bist-bad-held: $(CELL_MODELS)
	@mkdir -p $(BIST_HELD)
	sed -f tests/cases/march_write_data_held.sed rtl/uoc_way_bist.sv > $(BIST_HELD)/uoc_way_bist.sv
	! cmp -s rtl/uoc_way_bist.sv $(BIST_HELD)/uoc_way_bist.sv
	! $(MAKE) --no-print-directory bist-netlist BIST_RUN=$(BIST_HELD)/bist \
	  BIST_DESIGN="$(filter-out rtl/uoc_way_bist.sv,$(wildcard rtl/*.sv)) $(BIST_HELD)/uoc_way_bist.sv" \
	  > $(BIST_HELD)/bist.log 2>&1
	grep -m 3 "writes after a read with the complement data" $(BIST_HELD)/bist.log

# The testbench run bist_fail must fail on a BIST that compares no read of
# March element 5. The last fault of +march_fault is a lost write of
# element 4, which element 5 alone reads. The bench runs on the RTL, and it
# ends with BENCH FAIL rather than a failing exit status.
BIST_ELEMENT5 := $(TESTS_BUILD)/bad/element5
BENCH_FILES   := tb/uoc_model.sv tb/miyako_uoc_tb.sv

bist-bad-element5: $(CELL_MODELS)
	@mkdir -p $(BIST_ELEMENT5)
	sed -f tests/cases/march_element5_unread.sed rtl/uoc_way_bist.sv > $(BIST_ELEMENT5)/uoc_way_bist.sv
	! cmp -s rtl/uoc_way_bist.sv $(BIST_ELEMENT5)/uoc_way_bist.sv
	$(call tests_run,$(BIST_ELEMENT5)/bench,\
	  $(call sim_rtl,miyako_uoc_tb,,+test=bist_fail +march_fault \
	  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(filter-out rtl/uoc_way_bist.sv,$(wildcard rtl/*.sv)) \
	  $(BIST_ELEMENT5)/uoc_way_bist.sv $(BENCH_FILES))))
	! grep -q "^BENCH PASS" $(BIST_ELEMENT5)/bench/sim.log
	grep -q "^BENCH FAIL" $(BIST_ELEMENT5)/bench/sim.log
	grep -m 1 "^ERROR .*BIST_STATUS 00ff with a fault in way 0 (row 0 lost the w0 of element 4, which only element 5 reads), expected 01ff" \
	  $(BIST_ELEMENT5)/bench/sim.log

# ----------------------------------------------------------------------------
# Testbench at five ways
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) defines, $(3) plusargs, $(4) RTL files. The bench
# reports its verdict in the last line of its log.
define bench_run
$(call tests_run,$(1),\
  $(call sim_rtl,miyako_uoc_tb,$(2),$(3) $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(4) $(BENCH_FILES))))
@grep -vE "$(SIM_LOG_NOISE)" $(1)/sim.log | tail -n 2
@grep -vE "$(SIM_LOG_NOISE)" $(1)/sim.log | tail -n 1 | grep -qx "BENCH PASS" || \
  { grep -m 10 "^ERROR" $(1)/sim.log; echo "FAIL no BENCH PASS at the end of $(1)/sim.log"; exit 1; }
endef

# At five ways the bench repeats every run that reads BIST_STATUS. The
# other runs expect the capacity of eight ways.
BENCH_WAYS5     := $(TESTS_BUILD)/bench_ways5
BENCH_WAYS5_BAD := $(TESTS_BUILD)/bad/ways5

bench-ways5: $(CELL_MODELS)
	$(call bench_run,$(BENCH_WAYS5)/bist_fail,UOC_WAYS=5,+test=bist_fail +march_fault,$(wildcard rtl/*.sv))
	$(call bench_run,$(BENCH_WAYS5)/registers,UOC_WAYS=5,+test=registers,$(wildcard rtl/*.sv))
	$(call bench_run,$(BENCH_WAYS5)/reset_core,UOC_WAYS=5,+test=reset_core,$(wildcard rtl/*.sv))
	$(call bench_run,$(BENCH_WAYS5)/reset_tap,UOC_WAYS=5,+test=reset_tap,$(wildcard rtl/*.sv))
	$(call bench_run,$(BENCH_WAYS5)/capture,UOC_WAYS=5,+test=capture,$(wildcard rtl/*.sv))

# The run bist_fail at five ways must fail on a BIST_STATUS of 2 x WAYS
# bits, which puts the fail bits of ways 0 to 2 in the done field.
bench-ways5-bad: $(CELL_MODELS)
	@mkdir -p $(BENCH_WAYS5_BAD)
	sed -f tests/cases/bist_status_two_per_way.sed rtl/uoc_tap.sv > $(BENCH_WAYS5_BAD)/uoc_tap.sv
	! cmp -s rtl/uoc_tap.sv $(BENCH_WAYS5_BAD)/uoc_tap.sv
	$(call tests_run,$(BENCH_WAYS5_BAD)/bench,\
	  $(call sim_rtl,miyako_uoc_tb,UOC_WAYS=5,+test=bist_fail +march_fault \
	  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(filter-out rtl/uoc_tap.sv,$(wildcard rtl/*.sv)) \
	  $(BENCH_WAYS5_BAD)/uoc_tap.sv $(BENCH_FILES))))
	! grep -q "^BENCH PASS" $(BENCH_WAYS5_BAD)/bench/sim.log
	grep -q "^BENCH FAIL" $(BENCH_WAYS5_BAD)/bench/sim.log
	grep -m 1 "^ERROR .*BIST_STATUS scan of 32 bits before any run reads 02970c00, expected a5c30000" \
	  $(BENCH_WAYS5_BAD)/bench/sim.log
	grep -m 1 "^ERROR .*BIST_STATUS 003f with a fault in way 0, expected 011f" $(BENCH_WAYS5_BAD)/bench/sim.log

# ----------------------------------------------------------------------------
# BIST_STATUS while done and fail clear
# ----------------------------------------------------------------------------

# The rst_n sweep that ends the run bist_fail must fail on a TAP that shows
# done_late alone as done and bist_fail alone as fail. A clear by rst_n
# that reaches the synchronizers between the third and the second TCK edge
# before the capture then shows the failing way done without its fail bit,
# at eight ways and at five.
BIST_RESET_BAD := $(TESTS_BUILD)/bad/bist_reset

# $(1) run folder, $(2) defines
define bist_reset_bad_run
$(call tests_run,$(1),\
  $(call sim_rtl,miyako_uoc_tb,$(2),+test=bist_fail +march_fault \
  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(filter-out rtl/uoc_tap.sv,$(wildcard rtl/*.sv)) \
  $(BIST_RESET_BAD)/uoc_tap.sv $(BENCH_FILES))))
! grep -q "^BENCH PASS" $(1)/sim.log
grep -q "^BENCH FAIL" $(1)/sim.log
endef

bist-reset-bad: $(CELL_MODELS)
	@mkdir -p $(BIST_RESET_BAD)
	sed -f tests/cases/bist_done_late_only.sed rtl/uoc_tap.sv > $(BIST_RESET_BAD)/uoc_tap.sv
	grep -qx '    status_done\[WAYS-1:0\]   = done_late;' $(BIST_RESET_BAD)/uoc_tap.sv
	grep -qx '    status_fail\[WAYS-1:0\]   = bist_fail;' $(BIST_RESET_BAD)/uoc_tap.sv
	$(call bist_reset_bad_run,$(BIST_RESET_BAD)/ways8,)
	grep -m 1 "^ERROR .*BIST_STATUS 00ff with rst_n 100.0 ns before the capturing edge, fault in way 0: way 0 done without its fail bit" \
	  $(BIST_RESET_BAD)/ways8/sim.log
	$(call bist_reset_bad_run,$(BIST_RESET_BAD)/ways5,UOC_WAYS=5)
	grep -m 1 "^ERROR .*BIST_STATUS 001f with rst_n 100.0 ns before the capturing edge, fault in way 0: way 0 done without its fail bit" \
	  $(BIST_RESET_BAD)/ways5/sim.log

# ----------------------------------------------------------------------------
# Synchronizer skew
# ----------------------------------------------------------------------------

# The simulation has no delays, so the done and fail synchronizers of a way
# resolve at one edge. With UOC_SYNC_SKEW the bench holds the first stage
# of one of them in the failing way one TCK cycle late at every change.
# The sweep of bist_fail judges the clears by rst_n and by RUN,
# bist_skew_rise the end of each run and the clear by RUN. The forces name
# RTL signals, so no netlist run gets the define.
BENCH_SKEW     := $(TESTS_BUILD)/bench_sync_skew
BENCH_SKEW_BAD := $(TESTS_BUILD)/bad/sync_skew

bench-sync-skew: $(CELL_MODELS)
	$(call bench_run,$(BENCH_SKEW)/reset_done,UOC_SYNC_SKEW,+test=bist_fail +march_fault +skew=done,$(wildcard rtl/*.sv))
	$(call bench_run,$(BENCH_SKEW)/reset_fail,UOC_SYNC_SKEW,+test=bist_fail +march_fault +skew=fail,$(wildcard rtl/*.sv))
	$(call bench_run,$(BENCH_SKEW)/rise_done,UOC_SYNC_SKEW,+test=bist_skew_rise +march_fault +skew=done,$(wildcard rtl/*.sv))
	$(call bench_run,$(BENCH_SKEW)/rise_fail,UOC_SYNC_SKEW,+test=bist_skew_rise +march_fault +skew=fail,$(wildcard rtl/*.sv))

# On a TAP that shows fail without fail_late, a done synchronizer that
# resolves one cycle late at the clear by rst_n keeps done shown for a cycle
# after fail has dropped, so bist_fail with +skew=done must fail. Without
# the skew bist_fail passes on this TAP, as do the other three skew runs.
bench-sync-skew-bad: $(CELL_MODELS)
	@mkdir -p $(BENCH_SKEW_BAD)
	sed -f tests/cases/bist_fail_unheld.sed rtl/uoc_tap.sv > $(BENCH_SKEW_BAD)/uoc_tap.sv
	! cmp -s rtl/uoc_tap.sv $(BENCH_SKEW_BAD)/uoc_tap.sv
	$(call tests_run,$(BENCH_SKEW_BAD)/reset_done,\
	  $(call sim_rtl,miyako_uoc_tb,UOC_SYNC_SKEW,+test=bist_fail +march_fault +skew=done \
	  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(filter-out rtl/uoc_tap.sv,$(wildcard rtl/*.sv)) \
	  $(BENCH_SKEW_BAD)/uoc_tap.sv $(BENCH_FILES))))
	! grep -q "^BENCH PASS" $(BENCH_SKEW_BAD)/reset_done/sim.log
	grep -q "^BENCH FAIL" $(BENCH_SKEW_BAD)/reset_done/sim.log
	grep -m 1 "^ERROR .*BIST_STATUS 0001 with rst_n 100.0 ns before the capturing edge, fault in way 0: way 0 done without its fail bit" \
	  $(BENCH_SKEW_BAD)/reset_done/sim.log

# ----------------------------------------------------------------------------
# SNAPSHOT across rst_n
# ----------------------------------------------------------------------------

# The run reset_core must fail when rst_n clears snap_ack and the copy of
# the counters while the APB side can still load it, and the copy_held
# assertion must fire. The simulator's exit status is not judged, since a
# failed assertion sets it; only a run that reached its time limit fails.
SNAPSHOT_BAD := $(TESTS_BUILD)/bad/snapshot_reset

snapshot-reset-bad: $(CELL_MODELS)
	@rm -rf $(SNAPSHOT_BAD) && mkdir -p $(SNAPSHOT_BAD)/bench
	sed -f tests/cases/snapshot_cleared_in_reset.sed rtl/uoc_counters.sv > $(SNAPSHOT_BAD)/uoc_counters.sv
	! cmp -s rtl/uoc_counters.sv $(SNAPSHOT_BAD)/uoc_counters.sv
	grep -q "assert property (copy_held)" $(SNAPSHOT_BAD)/uoc_counters.sv
	cd $(SNAPSHOT_BAD)/bench && timeout $(SIM_TIME_LIMIT) \
	  $(call sim_rtl,miyako_uoc_tb,,+test=reset_core \
	  $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(filter-out rtl/uoc_counters.sv,$(wildcard rtl/*.sv)) \
	  $(SNAPSHOT_BAD)/uoc_counters.sv $(BENCH_FILES))) > sim.log 2>&1; \
	  test $$? -ne 124 || { echo "FAIL simulation reached its time limit"; exit 1; }
	! grep -q "^BENCH PASS" $(SNAPSHOT_BAD)/bench/sim.log
	grep -q "^BENCH FAIL" $(SNAPSHOT_BAD)/bench/sim.log
	grep -m 1 -E "^ERROR .*counter copies after a SNAPSHOT across rst_n read hits 0 misses 0 fills 0 merges 0, expected hits [1-9][0-9]* misses [1-9][0-9]* fills [1-9][0-9]* merges [1-9]" \
	  $(SNAPSHOT_BAD)/bench/sim.log
	line=$$(grep -n "assert property (copy_held)" $(SNAPSHOT_BAD)/uoc_counters.sv | cut -d: -f1); \
	  grep -m 1 "uoc_counters.sv:$$line:" $(SNAPSHOT_BAD)/bench/sim.log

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

# ----------------------------------------------------------------------------
# Test logic on the RTL
# ----------------------------------------------------------------------------

# Both benches read the collar, observe and synchronizer flops by their RTL
# names, so they run on the RTL alone.
LOGIC_RUN  ?= $(TESTS_BUILD)/logic
LOGIC_RTL  ?= $(wildcard rtl/*.sv)
LOGIC_SEED := 1

# $(1) run folder, $(2) bench top, $(3) bench file, $(4) plusargs, $(5) pass line
define logic_run
$(call tests_run,$(1),\
  $(call sim_rtl,$(2),,$(4) $(call tests_abs,$(CELL_MODELS) $(SRAM_MODELS) $(LOGIC_RTL) $(3))))
@grep -vE "$(SIM_LOG_NOISE)" $(1)/sim.log | tail -n 3
@grep -qx "$(5)" $(1)/sim.log || { echo "FAIL no pass line in $(1)/sim.log"; exit 1; }
endef

test-logic: test-logic-way test-logic-sync

test-logic-way: $(CELL_MODELS)
	$(call tests_need,$(LOGIC_RTL) $(SRAM_MODELS))
	$(call logic_run,$(LOGIC_RUN)/way,uoc_way_test_logic_tb,tb/uoc_way_test_logic_tb.sv,\
	  +seed=$(LOGIC_SEED),TEST LOGIC PASS)

# Capture first, where all nine run on clk, then operation
test-logic-sync: $(CELL_MODELS)
	$(call tests_need,$(LOGIC_RTL) $(SRAM_MODELS))
	$(call logic_run,$(LOGIC_RUN)/sync_test,miyako_uoc_sync_tb,tb/miyako_uoc_sync_tb.sv,+test_mode=1,SYNC PASS)
	$(call logic_run,$(LOGIC_RUN)/sync_func,miyako_uoc_sync_tb,tb/miyako_uoc_sync_tb.sv,+test_mode=0,SYNC PASS)

# Each case edits one RTL file, which must change, and the bench must fail
# with its own message:
#   collar_bit    the collar inverts one write data bit
#   collar_gate   the collar clock gate is always enabled
#   collar_clock  the collar clock gate has no clock
#   collar_read   test mode reads the macro in place of the collar
#   observe_swap  two observe flops are swapped
#   select_pin    the BIST select follows the pin in test mode
#   select_inv    the BIST select takes bist_test_select inverted
#   sync_one      every synchronizer has one stage
#   sync_falling  the APB side takes the falling edge of clk in test mode
LOGIC_BAD := $(TESTS_BUILD)/bad/logic

# $(1) case, $(2) edit, $(3) RTL file, $(4) target, $(5) run folder, $(6) message
define logic_bad_case
@mkdir -p $(LOGIC_BAD)/$(1)
sed -f tests/cases/$(2) rtl/$(3) > $(LOGIC_BAD)/$(1)/$(3)
! cmp -s rtl/$(3) $(LOGIC_BAD)/$(1)/$(3)
! $(MAKE) --no-print-directory $(4) LOGIC_RUN=$(LOGIC_BAD)/$(1) \
  LOGIC_RTL="$(filter-out rtl/$(3),$(wildcard rtl/*.sv)) $(LOGIC_BAD)/$(1)/$(3)" \
  > $(LOGIC_BAD)/$(1)/make.log 2>&1
grep -m 1 -E "$(6)" $(LOGIC_BAD)/$(1)/$(5)/sim.log
endef

test-logic-bad: $(CELL_MODELS)
	$(call logic_bad_case,collar_bit,test_logic_collar_bit.sed,uoc_sram_collar.sv,test-logic-way,way,\
	  collar [0-9a-f]+ does not hold the write data)
	$(call logic_bad_case,collar_gate,test_logic_collar_gate.sed,uoc_sram_collar.sv,test-logic-way,way,\
	  collar changed from [0-9a-f]+ to [0-9a-f]+ with test_mode low)
	$(call logic_bad_case,collar_clock,test_logic_collar_clock_off.sed,uoc_sram_collar.sv,test-logic-way,way,\
	  collar [0-9a-fx]+ does not hold the write data)
	$(call logic_bad_case,collar_read,test_logic_collar_read_macro.sed,uoc_sram_collar.sv,test-logic-way,way,\
	  read data [0-9a-fx]+ in test mode. the write data of the last edge was)
	$(call logic_bad_case,observe_swap,test_logic_observe_swap.sed,uoc_way_test.sv,test-logic-way,way,\
	  observe flops [0-9a-f]+. the macro pin nets were)
	$(call logic_bad_case,select_pin,test_logic_select_pin.sed,uoc_way_test.sv,test-logic-way,way,\
	  BIST select [01] in test mode. bist_test_select is)
	$(call logic_bad_case,select_inv,test_logic_select_inverted.sed,uoc_way_test.sv,test-logic-way,way,\
	  BIST select [01] in test mode. bist_test_select is)
	$(call logic_bad_case,sync_one,sync_one_stage.sed,uoc_sync.sv,test-logic-sync,sync_test,\
	  u_[a-z_]+_sync: q [01x]. d was [01x] two edges before)
	$(call logic_bad_case,sync_falling,sync_clock_mux_falling.sed,uoc_clock_mux.sv,test-logic-sync,sync_test,\
	  u_[a-z_]+_sync: clock edge while clk is 0)

include tests/mutants/proofs.mk
