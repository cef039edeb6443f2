# ============================================================================
# xcheck.mk : simulator cross-check of the scan patterns and faults
# ============================================================================

include tools/sim.mk

XCHECK_BUILD       ?= $(DFT_BUILD)/xcheck
XCHECK_MODEL       ?= $(DFT_BUILD)/flat/model.txt
XCHECK_PATTERNS_SA ?= $(DFT_BUILD)/flat/patterns_sa.txt
XCHECK_PATTERNS_TR ?= $(DFT_BUILD)/flat/patterns_tr.txt
XCHECK_FAULTS_SA   ?= $(DFT_BUILD)/flat/faults_sa.txt
XCHECK_FAULTS_TR   ?= $(DFT_BUILD)/flat/faults_tr.txt
XCHECK_TOP_NETLIST ?= $(DFT_TOP_NETLIST)
XCHECK_WAY_NETLIST ?= $(DFT_WAY_NETLIST)
XCHECK_CELLS       ?= $(CELL_MODELS)
XCHECK_SRAMS       ?= models/fakeram7_64x256.sv models/fakeram7_64x28.sv
XCHECK_BENCH       := dft/xcheck/xcheck_tb.sv
XCHECK             := python3 dft/xcheck/xcheck.py

# Draw of the fault sample and the serial loads. The DT count is per set,
# and every UD or AU fault of the sample runs against the same spread of
# patterns.
XCHECK_SEED                := 1202
XCHECK_SERIAL              := 4
XCHECK_DT                  := 200
XCHECK_UNDETECTED          := 30
XCHECK_UNDETECTED_PATTERNS := 200

# Seconds that one simulation may run
XCHECK_TIME_LIMIT := 3600

# The run with unknown X sources is shown beside the deciding one
XCHECK_UNKNOWN_RUN ?= yes

.PHONY: xcheck xcheck-design xcheck-patterns xcheck-patterns-sa xcheck-patterns-tr xcheck-faults xcheck-self \
        xcheck-bad xcheck-bad-pattern xcheck-bad-fault

xcheck: xcheck-patterns xcheck-faults

# Fails the recipe when an input is missing
xcheck_need = @for file in $(1); do \
  test -s $$file || { echo "FAIL missing $$file"; exit 1; }; done

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# $(1) design folder, $(2) fault sample or nothing. The folder holds the
# netlist copies with their load legs and fault sites, and the includes of
# the bench.
define xcheck_design
$(call xcheck_need,$(XCHECK_MODEL) $(XCHECK_TOP_NETLIST) $(XCHECK_WAY_NETLIST) $(XCHECK_CELLS) $(XCHECK_SRAMS))
rm -rf $(1)
$(XCHECK) design --model $(XCHECK_MODEL) --netlist $(XCHECK_TOP_NETLIST) --way-netlist $(XCHECK_WAY_NETLIST) \
  --out $(1) $(if $(2),--sample $(2))
endef

# The netlists and the model are checked for presence only, so that no run
# of the cross-check starts the flow that makes them.
XCHECK_DESIGN = $(XCHECK_BUILD)/design

xcheck-design: $(XCHECK_CELLS)
	$(call xcheck_design,$(XCHECK_DESIGN))

# $(1) run folder, $(2) design folder, $(3) plusargs. The bench reads the
# run folder and writes its results there.
define xcheck_sim
cd $(1) && rm -f results.txt && start=$$(date +%s) && \
  timeout $(XCHECK_TIME_LIMIT) $(call sim_netlist,xcheck_tb,,+incdir+$(abspath $(2)) +incdir+$(abspath $(1)) \
  +run=$(abspath $(1)) $(3) $(abspath $(XCHECK_CELLS) $(XCHECK_SRAMS) $(2)/xcheck_way.v $(2)/xcheck_top.v \
  $(XCHECK_BENCH))) > sim.log 2>&1 || \
  { status=$$?; grep -vE "$(SIM_LOG_NOISE)" sim.log | tail -n 20; echo "FAIL simulation in $(1) ended with $$status"; exit 1; }; \
  echo "xcheck: simulation in $(1) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Good machine of every pattern
# ----------------------------------------------------------------------------

# $(1) set, $(2) pattern file
define xcheck_patterns
$(call xcheck_need,$(2))
rm -rf $(XCHECK_BUILD)/patterns_$(1) && mkdir -p $(XCHECK_BUILD)/patterns_$(1)
$(XCHECK) patterns --model $(XCHECK_MODEL) --patterns $(2) --set $(1) --serial $(XCHECK_SERIAL) \
  --seed $(XCHECK_SEED) --out $(XCHECK_BUILD)/patterns_$(1)/filled
$(call xcheck_sim,$(XCHECK_BUILD)/patterns_$(1)/filled,$(XCHECK_DESIGN),)
$(if $(filter yes,$(XCHECK_UNKNOWN_RUN)),cp -r $(XCHECK_BUILD)/patterns_$(1)/filled $(XCHECK_BUILD)/patterns_$(1)/unknown)
$(if $(filter yes,$(XCHECK_UNKNOWN_RUN)),$(call xcheck_sim,$(XCHECK_BUILD)/patterns_$(1)/unknown,$(XCHECK_DESIGN),+unknown_sources))
$(XCHECK) verdict --design $(XCHECK_DESIGN) --patterns $(2) --run $(XCHECK_BUILD)/patterns_$(1)/filled \
  $(if $(filter yes,$(XCHECK_UNKNOWN_RUN)),--unknown-run $(XCHECK_BUILD)/patterns_$(1)/unknown) \
  --out $(XCHECK_BUILD)/patterns_$(1)/report.txt
endef

xcheck-patterns: xcheck-patterns-sa xcheck-patterns-tr

xcheck-patterns-sa: xcheck-design
	$(call xcheck_patterns,sa,$(XCHECK_PATTERNS_SA))

xcheck-patterns-tr: xcheck-design
	$(call xcheck_patterns,tr,$(XCHECK_PATTERNS_TR))

# ----------------------------------------------------------------------------
# Fault injection
# ----------------------------------------------------------------------------

XCHECK_FAULT_RUN = $(XCHECK_BUILD)/faults

xcheck-faults: $(XCHECK_CELLS)
	$(call xcheck_need,$(XCHECK_FAULTS_SA) $(XCHECK_FAULTS_TR) $(XCHECK_PATTERNS_SA) $(XCHECK_PATTERNS_TR))
	rm -rf $(XCHECK_FAULT_RUN)
	$(XCHECK) draw --model $(XCHECK_MODEL) --faults-sa $(XCHECK_FAULTS_SA) --faults-tr $(XCHECK_FAULTS_TR) \
	  --patterns-sa $(XCHECK_PATTERNS_SA) --patterns-tr $(XCHECK_PATTERNS_TR) --seed $(XCHECK_SEED) \
	  --dt $(XCHECK_DT) --undetected $(XCHECK_UNDETECTED) --undetected-patterns $(XCHECK_UNDETECTED_PATTERNS) \
	  --out $(XCHECK_FAULT_RUN)
	$(call xcheck_design,$(XCHECK_FAULT_RUN)/design,$(XCHECK_FAULT_RUN)/sample.txt)
	$(call xcheck_sim,$(XCHECK_FAULT_RUN)/sa_filled,$(XCHECK_FAULT_RUN)/design,)
	$(call xcheck_sim,$(XCHECK_FAULT_RUN)/sa_unknown,$(XCHECK_FAULT_RUN)/design,+unknown_sources)
	$(call xcheck_sim,$(XCHECK_FAULT_RUN)/tr_filled,$(XCHECK_FAULT_RUN)/design,)
	$(call xcheck_sim,$(XCHECK_FAULT_RUN)/tr_unknown,$(XCHECK_FAULT_RUN)/design,+unknown_sources)
	$(XCHECK) fault-report --design $(XCHECK_FAULT_RUN)/design --sample $(XCHECK_FAULT_RUN)/sample.txt \
	  --runs $(XCHECK_FAULT_RUN) --out $(XCHECK_FAULT_RUN)/report.txt

# ----------------------------------------------------------------------------
# Bench against itself
# ----------------------------------------------------------------------------

# Random loads and inputs are simulated once with unknown X sources, and the
# values captured there become the expected values of a second file, which
# must then pass with filled X sources and through the serial loads.
XCHECK_SELF_PATTERNS := 200
XCHECK_SELF          := $(XCHECK_BUILD)/self

define xcheck_self_set
$(XCHECK) random --model $(XCHECK_MODEL) --set $(1) --count $(XCHECK_SELF_PATTERNS) --seed $(XCHECK_SEED) \
  --out $(XCHECK_SELF)/random_$(1).txt
$(XCHECK) patterns --model $(XCHECK_MODEL) --patterns $(XCHECK_SELF)/random_$(1).txt --set $(1) --serial 0 \
  --seed $(XCHECK_SEED) --out $(XCHECK_SELF)/dump_$(1)
$(call xcheck_sim,$(XCHECK_SELF)/dump_$(1),$(XCHECK_DESIGN),+unknown_sources +dump)
$(XCHECK) expect --model $(XCHECK_MODEL) --patterns $(XCHECK_SELF)/random_$(1).txt --set $(1) \
  --dump $(XCHECK_SELF)/dump_$(1)/results.txt --out $(XCHECK_SELF)/expected_$(1).txt
$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-patterns-$(1) XCHECK_PATTERNS_$(call xcheck_upper,$(1))=$(XCHECK_SELF)/expected_$(1).txt \
  XCHECK_BUILD=$(XCHECK_SELF)/check
endef

xcheck_upper = $(if $(filter sa,$(1)),SA,TR)

xcheck-self: xcheck-design
	rm -rf $(XCHECK_SELF) && mkdir -p $(XCHECK_SELF)
	$(call xcheck_self_set,sa)
	$(call xcheck_self_set,tr)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

XCHECK_BAD       := $(XCHECK_BUILD)/bad
XCHECK_FLIP_EDIT := tests/cases/dft_pattern_flipped.sed

xcheck-bad: xcheck-bad-pattern xcheck-bad-fault

# One expected bit of a stuck-at pattern flipped: the check must name it
xcheck-bad-pattern:
	$(call xcheck_need,$(XCHECK_PATTERNS_SA))
	rm -rf $(XCHECK_BAD)/pattern && mkdir -p $(XCHECK_BAD)/pattern
	sed -f $(XCHECK_FLIP_EDIT) $(XCHECK_PATTERNS_SA) > $(XCHECK_BAD)/pattern/patterns_sa.txt
	test "$$(cmp -l $(XCHECK_PATTERNS_SA) $(XCHECK_BAD)/pattern/patterns_sa.txt | wc -l)" = 1 || \
	  { echo "FAIL $(XCHECK_FLIP_EDIT) did not change exactly one character"; exit 1; }
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-patterns-sa XCHECK_PATTERNS_SA=$(XCHECK_BAD)/pattern/patterns_sa.txt \
	  XCHECK_BUILD=$(XCHECK_BAD)/pattern XCHECK_UNKNOWN_RUN=no > $(XCHECK_BAD)/pattern/check.log 2>&1
	grep "^FAIL filled run" $(XCHECK_BAD)/pattern/check.log

# Tie cell outputs that cannot be detected, marked DT: every one drawn must
# show no mismatch
xcheck-bad-fault:
	$(call xcheck_need,$(XCHECK_FAULTS_SA) $(XCHECK_FAULTS_TR))
	rm -rf $(XCHECK_BAD)/fault && mkdir -p $(XCHECK_BAD)/fault
	sed -f tests/cases/xcheck_fault_undetectable.sed $(XCHECK_FAULTS_SA) > $(XCHECK_BAD)/fault/faults_sa.txt
	sed -f tests/cases/xcheck_fault_undetectable.sed $(XCHECK_FAULTS_TR) > $(XCHECK_BAD)/fault/faults_tr.txt
	! cmp -s $(XCHECK_FAULTS_SA) $(XCHECK_BAD)/fault/faults_sa.txt || { echo "FAIL the edit changed no stuck-at fault"; exit 1; }
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-faults XCHECK_FAULTS_SA=$(XCHECK_BAD)/fault/faults_sa.txt \
	  XCHECK_FAULTS_TR=$(XCHECK_BAD)/fault/faults_tr.txt XCHECK_BUILD=$(XCHECK_BAD)/fault XCHECK_UNDETECTED=0 \
	  > $(XCHECK_BAD)/fault/check.log 2>&1
	grep -E "^FAIL fault .* L (sa0|str|stf), DT" $(XCHECK_BAD)/fault/check.log
