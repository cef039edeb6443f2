# ============================================================================
# stil.mk : STIL files of the production scan patterns
# ============================================================================

STIL_RELEASE := 2.0
STIL_MODEL   := $(DFT_BUILD)/flat/model.txt
STIL_DIR     := $(HANDOFF_DIR)/patterns
STIL_SETS    := stuck_at transition
STIL_FILES   := $(STIL_SETS:%=$(STIL_DIR)/miyako_uoc_%.stil.gz)

stil_patterns_stuck_at   := $(DFT_BUILD)/flat/patterns_sa.txt
stil_patterns_transition := $(DFT_BUILD)/flat/patterns_tr.txt

# ----------------------------------------------------------------------------
# STIL files
# ----------------------------------------------------------------------------

# $(1) set. The log holds the tester time of the set.
define stil_set
$(STIL_DIR)/miyako_uoc_$(1).stil.gz: $(stil_patterns_$(1)) $(STIL_MODEL) dft/stil.py
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	python3 dft/stil.py --design miyako_uoc --release $(STIL_RELEASE) $(STIL_MODEL) $(stil_patterns_$(1)) $$@ \
	  > $(HANDOFF_DIR)/logs/stil_$(1).log 2>&1 || { cat $(HANDOFF_DIR)/logs/stil_$(1).log; exit 1; }
	@cat $(HANDOFF_DIR)/logs/stil_$(1).log
endef

$(foreach set,$(STIL_SETS),$(eval $(call stil_set,$(set))))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The view check of the top reads every STIL file back against its model
# and pattern file, and the manifest lists the files after the levels'
HANDOFF_CHECK_miyako_uoc += $(foreach set,$(STIL_SETS),\
  --stil $(STIL_DIR)/miyako_uoc_$(set).stil.gz $(STIL_MODEL) $(stil_patterns_$(set)))

$(HANDOFF_DIR)/views_check.log: $(STIL_FILES) $(STIL_MODEL) $(foreach set,$(STIL_SETS),$(stil_patterns_$(set))) \
    dft/check_stil.py dft/stil.py

HANDOFF_EXTRA_ROWS += $(foreach set,$(STIL_SETS),\
  printf '%s\t%s\t%s\t%s\t%s\n' $(STIL_DIR:$(HANDOFF_DIR)/%=%)/miyako_uoc_$(set).stil.gz miyako_uoc $(set) \
    $$(stat -c %s $(STIL_DIR)/miyako_uoc_$(set).stil.gz) \
    $$(sha256sum < $(STIL_DIR)/miyako_uoc_$(set).stil.gz | cut -d ' ' -f 1) &&)

# ----------------------------------------------------------------------------
# Checks of the STIL files on bad inputs
# ----------------------------------------------------------------------------

# The read-back must fail on a chain declared at another length, one
# expected bit inverted (of a pattern and of the chain test), a pattern
# dropped, a statement outside the subset that it reads, an early strobe, a
# shift with scan_en low, a released held pin and an output declared an
# input. Each case edits the stuck-at file of the hand-off. The read-back
# of the transition file must fail on a capture without its launch values
# and on fill inputs launched past their input budget. The writer must
# refuse a pattern file that releases a held pin.
STIL_BAD       := $(DFT_BUILD)/stil_bad
STIL_BAD_FILE  := $(STIL_DIR)/miyako_uoc_stuck_at.stil.gz
STIL_BAD_CASES := chain_length expected_bit pattern_removed unknown_statement strobe_early scan_enable_low \
                  forced_pin direction chain_test_bit

# Edit of each case. The chain length case scales the length, so that it
# holds for any netlist.
stil_edit = $(if $(filter chain_length chain_test_bit,$(1)),tests/cases/dft_stil_$(1).sed,tests/cases/stil_$(1).sed)

stil_bad_check = ! python3 dft/check_stil.py $(STIL_BAD)/$(1).stil $(STIL_MODEL) $(stil_patterns_stuck_at) \
  > $(STIL_BAD)/$(1).log 2>&1

STIL_BAD_TR_FILE  := $(STIL_DIR)/miyako_uoc_transition.stil.gz
STIL_BAD_TR_CASES := launch_removed launch_late

stil_bad_tr_check = ! python3 dft/check_stil.py $(STIL_BAD)/$(1).stil $(STIL_MODEL) $(stil_patterns_transition) \
  > $(STIL_BAD)/$(1).log 2>&1

stil-bad: $(STIL_BAD_FILE) $(STIL_BAD_TR_FILE) $(STIL_MODEL) $(stil_patterns_stuck_at) $(stil_patterns_transition) \
    dft/check_stil.py dft/stil.py $(foreach case,$(STIL_BAD_CASES),$(call stil_edit,$(case))) \
    $(STIL_BAD_TR_CASES:%=tests/cases/stil_%.sed) tests/cases/stil_held_pin.sed
	rm -rf $(STIL_BAD) && mkdir -p $(STIL_BAD)
	$(foreach case,$(STIL_BAD_CASES),\
	  gzip -dc $(STIL_BAD_FILE) | sed -f $(call stil_edit,$(case)) > $(STIL_BAD)/$(case).stil || exit 1; \
	  if gzip -dc $(STIL_BAD_FILE) | cmp -s - $(STIL_BAD)/$(case).stil; then \
	    echo "FAIL $(call stil_edit,$(case)) changes nothing"; exit 1; \
	  fi;)
	$(foreach case,$(STIL_BAD_TR_CASES),\
	  gzip -dc $(STIL_BAD_TR_FILE) | sed -f tests/cases/stil_$(case).sed > $(STIL_BAD)/$(case).stil || exit 1; \
	  if gzip -dc $(STIL_BAD_TR_FILE) | cmp -s - $(STIL_BAD)/$(case).stil; then \
	    echo "FAIL tests/cases/stil_$(case).sed changes nothing"; exit 1; \
	  fi;)
	$(call stil_bad_tr_check,launch_removed)
	grep '^FAIL stil transition inputs and outputs: pattern 0: capture_tr gives no launch_inputs' \
	  $(STIL_BAD)/launch_removed.log
	$(call stil_bad_tr_check,launch_late)
	grep '^FAIL stil transition timing: launch input fill_[^ ]* 0 is .* not one D within 380 ps after the launch edge' \
	  $(STIL_BAD)/launch_late.log
	$(call stil_bad_check,chain_length)
	grep '^FAIL stil stuck_at chains: chain 8 (chain_8) of [0-9]* flops, the model has [0-9]*' $(STIL_BAD)/chain_length.log
	$(call stil_bad_check,expected_bit)
	grep '^FAIL stil stuck_at scan data: pattern 0 chain 0 unload: 1 of [0-9]* bits differ' $(STIL_BAD)/expected_bit.log
	$(call stil_bad_check,chain_test_bit)
	grep '^FAIL stil stuck_at scan data: chain test chain 0 unload: 1 of [0-9]* bits differ' $(STIL_BAD)/chain_test_bit.log
	$(call stil_bad_check,pattern_removed)
	count=$$(head -1 $(stil_patterns_stuck_at) | cut -d ' ' -f 4); \
	  grep "^FAIL stil stuck_at patterns: $$((count - 1)) patterns, the pattern file's header gives $$count" \
	  $(STIL_BAD)/pattern_removed.log
	$(call stil_bad_check,unknown_statement)
	grep "^FAIL stil stuck_at syntax: .*unknown statement 'IddqTestPoint'" $(STIL_BAD)/unknown_statement.log
	$(call stil_bad_check,strobe_early)
	grep '^FAIL stil stuck_at timing: scan_out strobed at 4000 ps, outside 5000 to 9000 ps' $(STIL_BAD)/strobe_early.log
	$(call stil_bad_check,scan_enable_low)
	grep '^FAIL stil stuck_at procedures: procedure load_unload statement 2 (V) differs' $(STIL_BAD)/scan_enable_low.log
	$(call stil_bad_check,forced_pin)
	grep '^FAIL stil stuck_at inputs and outputs: .*pattern 0 forces test_mode to 0, the protocol holds it at 1' \
	  $(STIL_BAD)/forced_pin.log
	$(call stil_bad_check,direction)
	grep "^FAIL stil stuck_at signals: tdo is In, the model's port Out" $(STIL_BAD)/direction.log
	for case in $(STIL_BAD_CASES) $(STIL_BAD_TR_CASES); do \
	  grep -q '^FAIL check_stil: 1 of ' $(STIL_BAD)/$$case.log || [ $$case = pattern_removed ] || exit 1; \
	done
	rm $(STIL_BAD_CASES:%=$(STIL_BAD)/%.stil) $(STIL_BAD_TR_CASES:%=$(STIL_BAD)/%.stil)
	sed -f tests/cases/stil_held_pin.sed $(stil_patterns_stuck_at) > $(STIL_BAD)/held_pin.txt
	! cmp -s $(stil_patterns_stuck_at) $(STIL_BAD)/held_pin.txt
	! python3 dft/stil.py --release $(STIL_RELEASE) $(STIL_MODEL) $(STIL_BAD)/held_pin.txt $(STIL_BAD)/held_pin.stil \
	  > $(STIL_BAD)/held_pin.log 2>&1
	grep 'stil: FAIL .*pattern 0 forces test_mode to 0, the protocol holds it at 1' $(STIL_BAD)/held_pin.log
	test ! -e $(STIL_BAD)/held_pin.stil
	rm $(STIL_BAD)/held_pin.txt

.PHONY: stil stil-bad
stil: $(STIL_FILES)
