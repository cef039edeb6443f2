# ============================================================================
# proofs.mk : proofs that surviving mutants change no used output
# ============================================================================

# Run from the project root, either included or as
#   make -f tests/mutants/proofs.mk mutant-proofs mutant-proofs-bad

PROOF_BUILD ?= build/mutant_proofs
PROOF_RTL   ?= rtl
PROOF_TESTS := $(abspath tests/mutants)
PROOF_LIBS  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
PROOF_WALL  ?= 3600

.PHONY: mutant-proofs mutant-proofs-bad proof-clock-mux proof-insert-buffer \
        proof-compaction-27 proof-compaction-29 proof-clock-mux-bad \
        proof-insert-buffer-bad proof-compaction-bad

mutant-proofs: proof-clock-mux proof-insert-buffer proof-compaction-27 proof-compaction-29
mutant-proofs-bad: proof-clock-mux-bad proof-insert-buffer-bad proof-compaction-bad

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# $(1) sed scripts, $(2) source, $(3) copy, $(4) lines that must change. A
# script that no longer matches the RTL fails here instead of proving the
# unchanged design.
define proof_copy
	@test -s $(2) || { echo "FAIL $(2) is missing"; exit 1; }
	@mkdir -p $(dir $(3))
	cat $(2) $(foreach script,$(1),| sed -f $(script)) > $(3)
	@changed=$$(diff $(2) $(3) | grep -c '^>'); \
	  if [ "$$changed" -ne $(4) ]; then echo "FAIL $(3): $$changed lines changed, $(4) expected"; exit 1; fi
endef

# Concurrent assertions are taken out of every copy that the induction reads
PROOF_STRIP := tests/mutants/no_assertions.sed

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) job template, $(3) task, $(4) folder of the copies.
# Only a decided PASS is a proof.
define proof_sby
	sed -e "s|@COPIES@|$(abspath $(4))|" -e "s|@TESTS@|$(PROOF_TESTS)|" $(2) > $(1)/job.sby
	(cd $(1) && timeout $(PROOF_WALL) sby -f job.sby $(3) > job.log 2>&1); \
	  status=$$?; grep -E 'summary|DONE' $(1)/job.log | tail -8; \
	  grep -q 'DONE (PASS, rc=0)' $(1)/job.log && [ $$status -eq 0 ] || { echo "FAIL proof in $(1), exit $$status"; exit 1; }
endef

# $(1) run folder, $(2) job template, $(3) task, $(4) folder of the copies.
# A bad input must end in a counterexample, not in an error or a time-out.
define proof_sby_fails
	sed -e "s|@COPIES@|$(abspath $(4))|" -e "s|@TESTS@|$(PROOF_TESTS)|" $(2) > $(1)/job.sby
	(cd $(1) && timeout $(PROOF_WALL) sby -f job.sby $(3) > job.log 2>&1); \
	  grep -E 'summary|DONE' $(1)/job.log | tail -8; \
	  grep -q 'DONE (FAIL, rc=2)' $(1)/job.log || { echo "FAIL no counterexample in $(1)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Seed 2 mutant 25: the APB clock mux with test_mode low
# ----------------------------------------------------------------------------

PROOF_CELLS := $(PROOF_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
               $(PROOF_LIBS)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz

# $(1) run folder, $(2) mutant script
define proof_clock_mux
	rm -rf $(1)
	$(call proof_copy,,$(PROOF_RTL)/uoc_clock_mux.sv,$(1)/uoc_clock_mux.sv,0)
	$(call proof_copy,$(2),$(PROOF_RTL)/uoc_clock_mux.sv,$(1)/uoc_clock_mux_mutant.sv,2)
	for library in $(PROOF_CELLS); do zcat -f $$library > $(1)/$$(basename $$library .gz); done
	cp tests/mutants/clock_mux.ys $(1)/
	(cd $(1) && timeout $(PROOF_WALL) yosys -s clock_mux.ys > proof.log 2>&1); echo "exit $$?"
endef

# The verdict is read from the log, because yosys also stops on a failed proof
proof-clock-mux:
	$(call proof_clock_mux,$(PROOF_BUILD)/clock_mux,tests/mutants/clock_mux_select.sed)
	grep -q 'SAT proof finished - no model found: SUCCESS' $(PROOF_BUILD)/clock_mux/proof.log || \
	  { tail -20 $(PROOF_BUILD)/clock_mux/proof.log; echo "FAIL proof of the clock mux mutant"; exit 1; }
	grep 'SAT proof finished' $(PROOF_BUILD)/clock_mux/proof.log

proof-clock-mux-bad:
	$(call proof_clock_mux,$(PROOF_BUILD)/clock_mux_bad,tests/cases/mutant_clock_mux_pclk.sed)
	grep -q 'SAT proof finished - model found: FAIL' $(PROOF_BUILD)/clock_mux_bad/proof.log || \
	  { tail -20 $(PROOF_BUILD)/clock_mux_bad/proof.log; echo "FAIL no counterexample for a mutant on pclk"; exit 1; }
	grep 'SAT proof finished' $(PROOF_BUILD)/clock_mux_bad/proof.log

# ----------------------------------------------------------------------------
# A granted line is never empty (used by the proofs of mutants 28 and 30)
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) sed scripts for the copy, $(3) lines changed
define proof_buffer_copy
	rm -rf $(1)
	$(call proof_copy,$(2),$(PROOF_RTL)/uoc_insert_buffer.sv,$(1)/uoc_insert_buffer.sv,$(3))
endef

proof-insert-buffer:
	$(call proof_buffer_copy,$(PROOF_BUILD)/insert_buffer,,0)
	$(call proof_sby,$(PROOF_BUILD)/insert_buffer,tests/mutants/insert_buffer_count.sby,,$(PROOF_BUILD)/insert_buffer)

proof-insert-buffer-bad:
	$(call proof_buffer_copy,$(PROOF_BUILD)/insert_buffer_bad,tests/cases/insert_buffer_empty_line.sed,1)
	$(call proof_sby_fails,$(PROOF_BUILD)/insert_buffer_bad,tests/mutants/insert_buffer_count.sby,,$(PROOF_BUILD)/insert_buffer_bad)

# ----------------------------------------------------------------------------
# Seed 2 mutants 28 and 30: the placement loop
# ----------------------------------------------------------------------------

# The targets keep the numbers of the release 1.2 draw (27 and 29), which the
# design review cites.

# $(1) run folder, $(2) mutant script
define proof_pair_copies
	rm -rf $(1)
	$(call proof_copy,$(PROOF_STRIP),$(PROOF_RTL)/uoc_set_state.sv,$(1)/uoc_set_state.sv,0)
	$(call proof_copy,$(PROOF_STRIP),$(PROOF_RTL)/uoc_compaction.sv,$(1)/uoc_compaction.sv,0)
	$(call proof_copy,$(2),$(1)/uoc_compaction.sv,$(1)/uoc_compaction_mutant.sv,2)
endef

# Both rest on the insertion buffer never granting an empty line
proof-compaction-27 proof-compaction-29: proof-insert-buffer

proof-compaction-27:
	$(call proof_pair_copies,$(PROOF_BUILD)/compaction_27,tests/mutants/compaction_merge_way.sed)
	$(call proof_sby,$(PROOF_BUILD)/compaction_27,tests/mutants/compaction_pair.sby,prove,$(PROOF_BUILD)/compaction_27)

proof-compaction-29:
	$(call proof_pair_copies,$(PROOF_BUILD)/compaction_29,tests/mutants/compaction_head_room.sed)
	$(call proof_sby,$(PROOF_BUILD)/compaction_29,tests/mutants/compaction_pair.sby,prove,$(PROOF_BUILD)/compaction_29)

proof-compaction-bad:
	$(call proof_pair_copies,$(PROOF_BUILD)/compaction_bad,tests/cases/mutant_head_room_bit2.sed)
	$(call proof_sby_fails,$(PROOF_BUILD)/compaction_bad,tests/mutants/compaction_pair.sby,bmc,$(PROOF_BUILD)/compaction_bad)
