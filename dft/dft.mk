# ============================================================================
# dft.mk : production scan patterns and their grading
# ============================================================================

DFT_BUILD   ?= build/dft
DFT_THREADS := 6
DFT_SEED    := 1105

DFT_TOP_NETLIST ?= build/miyako_uoc/final.v
DFT_WAY_NETLIST ?= build/uoc_way/final.v

DFT_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
DFT_LIBERTY  = $(foreach vt,RVT LVT SLVT,\
  $(DFT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(DFT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(DFT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(DFT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(DFT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
DFT_RAMS    := fakeram7_64x28=models/fakeram7_64x28.sv fakeram7_64x256=models/fakeram7_64x256.sv

dft_model = python3 dft/netlist.py $(addprefix --liberty ,$(DFT_LIBERTY)) $(addprefix --ram ,$(DFT_RAMS))

# Inputs' checksum, rewritten only when their content changes
# $(1) checksum file, $(2) inputs
define dft_checksum
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: dft-always
dft-always:

# ----------------------------------------------------------------------------
# Test models
# ----------------------------------------------------------------------------

$(DFT_BUILD)/flat/model.sum: dft/netlist.py $(DFT_TOP_NETLIST) $(DFT_WAY_NETLIST) models/fakeram7_64x28.sv \
    models/fakeram7_64x256.sv dft-always
	$(call dft_checksum,$@,$(filter-out dft-always,$^))

$(DFT_BUILD)/flat/model.txt: $(DFT_BUILD)/flat/model.sum
	$(dft_model) --top miyako_uoc --name flat --chains 72 --netlist $(DFT_TOP_NETLIST) \
	  --netlist $(DFT_WAY_NETLIST) --out $@ > $(DFT_BUILD)/flat/model.log
	cat $(DFT_BUILD)/flat/model.log

$(DFT_BUILD)/way/model.sum: dft/netlist.py $(DFT_WAY_NETLIST) models/fakeram7_64x28.sv \
    models/fakeram7_64x256.sv dft-always
	$(call dft_checksum,$@,$(filter-out dft-always,$^))

$(DFT_BUILD)/way/model.txt: $(DFT_BUILD)/way/model.sum
	$(dft_model) --top uoc_way --name way --chains 8 --netlist $(DFT_WAY_NETLIST) \
	  --out $@ > $(DFT_BUILD)/way/model.log
	cat $(DFT_BUILD)/way/model.log

.PHONY: dft-models
dft-models: $(DFT_BUILD)/flat/model.txt $(DFT_BUILD)/way/model.txt

# A chain cut in the partition netlist must stop the model, and a BIST fail
# flop cut from its compare must leave the BIST run without a detection
.PHONY: dft-models-bad
dft-models-bad: $(DFT_WAY_NETLIST) $(ATPG) $(DFT_BIST)
	@mkdir -p $(DFT_BUILD)/bad
	sed -f tests/cases/dft_netlist_chain_cut.sed $(DFT_WAY_NETLIST) > $(DFT_BUILD)/bad/chain_cut.v
	! $(dft_model) --top uoc_way --name bad --chains 8 --netlist $(DFT_BUILD)/bad/chain_cut.v \
	  --out $(DFT_BUILD)/bad/chain_cut.model > $(DFT_BUILD)/bad/chain_cut.log 2>&1
	grep "^netlist: FAIL chain .* starts at clk" $(DFT_BUILD)/bad/chain_cut.log
	sed -f tests/cases/dft_bist_compare_cut.sed $(DFT_WAY_NETLIST) > $(DFT_BUILD)/bad/compare_cut.v
	! cmp -s $(DFT_WAY_NETLIST) $(DFT_BUILD)/bad/compare_cut.v
	$(dft_model) --top uoc_way --name bad --chains 8 --netlist $(DFT_BUILD)/bad/compare_cut.v \
	  --out $(DFT_BUILD)/bad/compare_cut.model > $(DFT_BUILD)/bad/compare_cut_model.log
	! $(ATPG) --model $(DFT_BUILD)/bad/compare_cut.model --set sa --threads $(DFT_THREADS) --out $(DFT_BUILD)/bad \
	  --bist $(DFT_BIST) > $(DFT_BUILD)/bad/compare_cut.log 2>&1
	grep "^atpg: FAIL the BIST run detects none of" $(DFT_BUILD)/bad/compare_cut.log

# ----------------------------------------------------------------------------
# Pattern generation and grading
# ----------------------------------------------------------------------------

include dft/atpg.mk

DFT_PROTOCOL := dft/protocol.txt
DFT_BIST     := dft/bist.txt
DFT_SETS     := sa tr

# BIST run of one partition, whose verdicts the flat grading takes for the
# faults that scan cannot reach
$(DFT_BUILD)/way/bist_%.txt: $(DFT_BUILD)/way/model.txt $(DFT_BIST) $(ATPG)
	$(ATPG) --model $< --set $* --threads $(DFT_THREADS) --out $(DFT_BUILD)/way --bist $(DFT_BIST) \
	  > $(DFT_BUILD)/way/bist_$*.log 2>&1 || { cat $(DFT_BUILD)/way/bist_$*.log; exit 1; }
	cat $(DFT_BUILD)/way/bist_$*.log

.PHONY: dft-bist
dft-bist: $(DFT_SETS:%=$(DFT_BUILD)/way/bist_%.txt)

# $(1) model folder, $(2) set, $(3) further options
dft_atpg = $(ATPG) --model $(1)/model.txt --protocol $(DFT_PROTOCOL) --set $(2) --seed $(DFT_SEED) \
  --threads $(DFT_THREADS) --out $(1) $(3) > $(1)/run_$(2).log 2>&1 || { tail -20 $(1)/run_$(2).log; exit 1; }

$(DFT_BUILD)/flat/atpg_%.sum: $(DFT_BUILD)/flat/model.txt $(DFT_PROTOCOL) $(DFT_BUILD)/way/bist_%.txt $(ATPG_SOURCES) \
    $(ATPG_HEADERS) dft-always
	$(call dft_checksum,$@,$(filter-out dft-always,$^))

# The transition run screens its targets with the stuck-at run's classes
$(DFT_BUILD)/flat/atpg_tr.sum: $(DFT_BUILD)/flat/faults_sa.txt
dft_screen_tr = --screen-from $(DFT_BUILD)/flat/faults_sa.txt

$(DFT_BUILD)/flat/summary_%.txt: $(DFT_BUILD)/flat/atpg_%.sum $(ATPG)
	$(call dft_atpg,$(DFT_BUILD)/flat,$*,--bist-credit $(DFT_BUILD)/way/bist_$*.txt $(dft_screen_$*))
	cat $@ | head -24

$(DFT_BUILD)/flat/patterns_%.txt $(DFT_BUILD)/flat/faults_%.txt: $(DFT_BUILD)/flat/summary_%.txt ;

.PRECIOUS: $(DFT_BUILD)/flat/atpg_%.sum $(DFT_BUILD)/flat/summary_%.txt

# The SRAMs as ideal control and observe points, for the gain of a bypass
$(DFT_BUILD)/ideal/model.txt: $(DFT_BUILD)/flat/model.txt
	@mkdir -p $(dir $@)
	cp $< $@

$(DFT_BUILD)/ideal/atpg_%.sum: $(DFT_BUILD)/ideal/model.txt $(DFT_PROTOCOL) $(ATPG_SOURCES) $(ATPG_HEADERS) dft-always
	$(call dft_checksum,$@,$(filter-out dft-always,$^))

$(DFT_BUILD)/ideal/summary_%.txt: $(DFT_BUILD)/ideal/atpg_%.sum $(ATPG)
	$(call dft_atpg,$(DFT_BUILD)/ideal,$*,--ram ideal)

.PRECIOUS: $(DFT_BUILD)/ideal/atpg_%.sum $(DFT_BUILD)/ideal/summary_%.txt

.PHONY: dft-patterns dft-ideal
dft-patterns: $(DFT_SETS:%=$(DFT_BUILD)/flat/summary_%.txt)
dft-ideal: $(DFT_BUILD)/ideal/summary_sa.txt

# ----------------------------------------------------------------------------
# Checks of the patterns and the fault list
# ----------------------------------------------------------------------------

# Every expected bit against the good machine, every detected fault against
# its pattern and every undetectable one proved again
.PHONY: dft-check dft-check-bad dft-targets dft-targets-listed
dft-check: dft-patterns
	for set in $(DFT_SETS); do \
	  $(ATPG) --model $(DFT_BUILD)/flat/model.txt --protocol $(DFT_PROTOCOL) --set $$set --threads $(DFT_THREADS) \
	    --check-patterns $(DFT_BUILD)/flat/patterns_$$set.txt || exit 1; \
	  $(ATPG) --model $(DFT_BUILD)/flat/model.txt --protocol $(DFT_PROTOCOL) --set $$set --threads $(DFT_THREADS) \
	    --check-faults $(DFT_BUILD)/flat/faults_$$set.txt --patterns $(DFT_BUILD)/flat/patterns_$$set.txt \
	    --bist-credit $(DFT_BUILD)/way/bist_$$set.txt || exit 1; \
	done

dft-check-bad: dft-patterns
	@mkdir -p $(DFT_BUILD)/bad
	sed -f tests/cases/dft_pattern_flipped.sed $(DFT_BUILD)/flat/patterns_sa.txt > $(DFT_BUILD)/bad/patterns_flipped.txt
	! $(ATPG) --model $(DFT_BUILD)/flat/model.txt --protocol $(DFT_PROTOCOL) --set sa --threads $(DFT_THREADS) \
	  --check-patterns $(DFT_BUILD)/bad/patterns_flipped.txt > $(DFT_BUILD)/bad/patterns_flipped.log 2>&1
	tail -3 $(DFT_BUILD)/bad/patterns_flipped.log
	sed -f tests/cases/dft_fault_marked_ud.sed $(DFT_BUILD)/flat/faults_sa.txt > $(DFT_BUILD)/bad/faults_marked_ud.txt
	! $(ATPG) --model $(DFT_BUILD)/flat/model.txt --protocol $(DFT_PROTOCOL) --set sa --threads $(DFT_THREADS) \
	  --check-faults $(DFT_BUILD)/bad/faults_marked_ud.txt --patterns $(DFT_BUILD)/flat/patterns_sa.txt \
	  --bist-credit $(DFT_BUILD)/way/bist_sa.txt > $(DFT_BUILD)/bad/faults_marked_ud.log 2>&1
	tail -3 $(DFT_BUILD)/bad/faults_marked_ud.log
	sed -f tests/cases/dft_fault_marked_db.sed $(DFT_BUILD)/flat/faults_sa.txt > $(DFT_BUILD)/bad/faults_marked_db.txt
	! cmp -s $(DFT_BUILD)/flat/faults_sa.txt $(DFT_BUILD)/bad/faults_marked_db.txt
	! $(ATPG) --model $(DFT_BUILD)/flat/model.txt --protocol $(DFT_PROTOCOL) --set sa --threads $(DFT_THREADS) \
	  --check-faults $(DFT_BUILD)/bad/faults_marked_db.txt --patterns $(DFT_BUILD)/flat/patterns_sa.txt \
	  --bist-credit $(DFT_BUILD)/way/bist_sa.txt > $(DFT_BUILD)/bad/faults_marked_db.log 2>&1
	grep "DB bist: the BIST result does not detect it" $(DFT_BUILD)/bad/faults_marked_db.log
	sed -f tests/cases/dft_pattern_lookup_flipped.sed $(DFT_BUILD)/flat/patterns_tr.txt > $(DFT_BUILD)/bad/patterns_lookup_flipped.txt
	! $(ATPG) --model $(DFT_BUILD)/flat/model.txt --protocol $(DFT_PROTOCOL) --set tr --threads $(DFT_THREADS) \
	  --check-patterns $(DFT_BUILD)/bad/patterns_lookup_flipped.txt > $(DFT_BUILD)/bad/patterns_lookup_flipped.log 2>&1
	grep "^MISMATCH pattern 0 " $(DFT_BUILD)/bad/patterns_lookup_flipped.log

# The check that holds the targets fails while one is missed. The listed
# form passes only when the misses are exactly those listed, at their figures.
dft-targets: dft-patterns
	python3 dft/coverage.py --summaries $(DFT_BUILD)/flat --targets dft/targets.txt

dft-targets-listed: dft-patterns
	python3 dft/coverage.py --summaries $(DFT_BUILD)/flat --targets dft/targets.txt --listed dft/misses.txt

# A listed miss at a figure that the run does not give must fail
.PHONY: dft-targets-bad
dft-targets-bad: dft-patterns
	@mkdir -p $(DFT_BUILD)/bad
	sed -f tests/cases/dft_misses_first_figure.sed dft/misses.txt > $(DFT_BUILD)/bad/misses.txt
	! cmp -s dft/misses.txt $(DFT_BUILD)/bad/misses.txt
	! python3 dft/coverage.py --summaries $(DFT_BUILD)/flat --targets dft/targets.txt \
	  --listed $(DFT_BUILD)/bad/misses.txt > $(DFT_BUILD)/bad/misses.log 2>&1
	grep "^MISMATCH .* listed at 70.00" $(DFT_BUILD)/bad/misses.log
