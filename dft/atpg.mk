# ============================================================================
# atpg.mk : build and unit checks of the test generator
# ============================================================================

ATPG_BUILD   ?= $(DFT_BUILD)
ATPG         := $(ATPG_BUILD)/bin/atpg
ATPG_SOURCES := $(wildcard dft/atpg*.cpp)
ATPG_HEADERS := $(wildcard dft/atpg*.h)
ATPG_FLAGS   := -std=c++17 -O2 -pthread -Wall -Wextra
ATPG_TEST    := $(ATPG_BUILD)/engine_test
ATPG_CASE    := tests/cases/dft_basic.model
ATPG_CASE_PROTOCOL := tests/cases/dft_basic.protocol
ATPG_EXPECT_sa := tests/cases/dft_basic_sa.expect tests/cases/dft_basic_shift_sa.expect
ATPG_EXPECT_tr := tests/cases/dft_basic_tr_launch.expect
ATPG_EXPECT_ports := tests/cases/dft_basic_tr_ports.expect
ATPG_PORTS_EDIT   := tests/cases/dft_protocol_launch.sed

$(ATPG): $(ATPG_SOURCES) $(ATPG_HEADERS)
	@mkdir -p $(dir $@)
	g++ $(ATPG_FLAGS) -o $@ $(ATPG_SOURCES) -lz3

.PHONY: dft-engine dft-engine-test
dft-engine: $(ATPG)

# ----------------------------------------------------------------------------
# Unit checks on the hand-written model
# ----------------------------------------------------------------------------

# $(1) model, $(2) fault list, $(3) expected classes. A fault missing from
# the list, or in another class or cause, fails.
define atpg_expect
awk -v model=$(1) -v faults=$(2) ' \
  BEGIN { \
    while ((getline line < model) > 0) { split(line, t, " "); if (t[1] == "inst") name[t[2]] = t[5] } \
    while ((getline line < faults) > 0) { split(line, t, " "); got[name[t[1]] " " t[2] " " t[3]] = t[4] " " t[5] } \
  } \
  /^#/ || NF == 0 { next } \
  NF != 5 { print "FAIL unreadable line " NR; bad++; next } \
  { key = $$1 " " $$2 " " $$3 } \
  !(key in got) { print "FAIL no fault " key; bad++; next } \
  { split(got[key], have, " ") } \
  have[1] != $$4 || ($$5 != "*" && have[2] != $$5) { print "FAIL " key " is " got[key] ", expected " $$4 " " $$5; bad++; next } \
  { good++ } \
  END { print "EXPECT " good + 0 " as expected, " bad + 0 " not"; exit bad > 0 }' $(3)
endef

# $(1) log, $(2) command that must fail, $(3) text its output must hold
define atpg_must_fail
if $(2) > $(1) 2>&1; then echo "FAIL a bad input passed: $(2)"; exit 1; fi; \
grep -q "$(3)" $(1) || { cat $(1); echo "FAIL the bad input failed for another reason"; exit 1; }; \
echo "BAD INPUT failed as it must: $$(grep -m1 "$(3)" $(1))"
endef

dft-engine-test: $(ATPG) $(ATPG_CASE) $(ATPG_CASE_PROTOCOL) $(ATPG_EXPECT_sa) $(ATPG_EXPECT_tr) $(ATPG_EXPECT_ports) \
    $(ATPG_PORTS_EDIT)
	@rm -rf $(ATPG_TEST) && mkdir -p $(ATPG_TEST)
	@set -e; for set in sa tr; do \
	  $(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set $$set --seed 7 --threads 2 --out $(ATPG_TEST) > $(ATPG_TEST)/run_$$set.log; \
	  grep -h "^COVERAGE" $(ATPG_TEST)/summary_$$set.txt | sed "s/^/$$set /"; \
	  for expect in $(ATPG_EXPECT_sa); do [ $$set = sa ] || continue; \
	    $(call atpg_expect,$(ATPG_CASE),$(ATPG_TEST)/faults_$$set.txt,$$expect); done; \
	  for expect in $(ATPG_EXPECT_tr); do [ $$set = tr ] || continue; \
	    $(call atpg_expect,$(ATPG_CASE),$(ATPG_TEST)/faults_$$set.txt,$$expect); done; \
	  $(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set $$set --threads 2 --check-patterns $(ATPG_TEST)/patterns_$$set.txt; \
	  $(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set $$set --threads 2 --check-faults $(ATPG_TEST)/faults_$$set.txt \
	    --patterns $(ATPG_TEST)/patterns_$$set.txt; \
	done
	@set -e; for threads in 1 3; do \
	  $(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set sa --seed 7 --threads $$threads --out $(ATPG_TEST)/threads_$$threads > /dev/null; \
	  cmp $(ATPG_TEST)/patterns_sa.txt $(ATPG_TEST)/threads_$$threads/patterns_sa.txt; \
	  cmp $(ATPG_TEST)/faults_sa.txt $(ATPG_TEST)/threads_$$threads/faults_sa.txt; \
	done; echo "THREADS 1, 2 and 3 give the same pattern and fault files"
	@$(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set tr --seed 7 --threads 2 --out $(ATPG_TEST)/screened \
	  --screen-from $(ATPG_TEST)/faults_sa.txt > $(ATPG_TEST)/screened.log
	@cut -d ' ' -f 1-5 $(ATPG_TEST)/faults_tr.txt > $(ATPG_TEST)/classes_tr.txt
	@cut -d ' ' -f 1-5 $(ATPG_TEST)/screened/faults_tr.txt | cmp - $(ATPG_TEST)/classes_tr.txt
	@echo "SCREEN by the stuck-at classes gives the same transition classes"
	@sed -f tests/cases/dft_pattern_flipped.sed $(ATPG_TEST)/patterns_sa.txt > $(ATPG_TEST)/patterns_flipped.txt
	@$(call atpg_must_fail,$(ATPG_TEST)/flipped.log,$(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set sa --threads 2 \
	  --check-patterns $(ATPG_TEST)/patterns_flipped.txt,MISMATCH)
	@sed -f tests/cases/dft_fault_marked_ud.sed $(ATPG_TEST)/faults_sa.txt > $(ATPG_TEST)/faults_marked_ud.txt
	@$(call atpg_must_fail,$(ATPG_TEST)/marked_ud.log,$(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set sa --threads 2 \
	  --check-faults $(ATPG_TEST)/faults_marked_ud.txt --patterns $(ATPG_TEST)/patterns_sa.txt,a test exists)
	@sed -f tests/cases/dft_fault_marked_au.sed $(ATPG_TEST)/faults_sa.txt > $(ATPG_TEST)/faults_marked_au.txt
	@$(call atpg_must_fail,$(ATPG_TEST)/marked_au.log,$(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set sa \
	  --threads 2 --check-faults $(ATPG_TEST)/faults_marked_au.txt --patterns $(ATPG_TEST)/patterns_sa.txt,a test exists under the protocol)
	@sed -f tests/cases/dft_fault_marked_shift.sed $(ATPG_TEST)/faults_sa.txt > $(ATPG_TEST)/faults_marked_shift.txt
	@$(call atpg_must_fail,$(ATPG_TEST)/marked_shift.log,$(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_CASE_PROTOCOL) --set sa \
	  --threads 2 --check-faults $(ATPG_TEST)/faults_marked_shift.txt --patterns $(ATPG_TEST)/patterns_sa.txt,the chain test does not detect it)
	@sed -f tests/cases/dft_model_unknown_line.sed $(ATPG_CASE) > $(ATPG_TEST)/unknown_line.model
	@$(call atpg_must_fail,$(ATPG_TEST)/unknown_line.log,$(ATPG) --model $(ATPG_TEST)/unknown_line.model --protocol $(ATPG_CASE_PROTOCOL) --set sa \
	  --seed 7 --threads 2 --out $(ATPG_TEST)/unknown_line,unknown line)
	@sed -f tests/cases/dft_model_loop.sed $(ATPG_CASE) > $(ATPG_TEST)/loop.model
	@$(call atpg_must_fail,$(ATPG_TEST)/loop.log,$(ATPG) --model $(ATPG_TEST)/loop.model --protocol $(ATPG_CASE_PROTOCOL) --set sa \
	  --seed 7 --threads 2 --out $(ATPG_TEST)/loop,combinational loop)
	@$(call atpg_must_fail,$(ATPG_TEST)/expect.log,$(call atpg_expect,$(ATPG_CASE),$(ATPG_TEST)/faults_tr.txt,\
	  tests/cases/dft_basic_sa.expect),FAIL no fault)
	@sed -f tests/cases/dft_protocol_misspelled.sed $(ATPG_CASE_PROTOCOL) > $(ATPG_TEST)/misspelled.protocol
	@$(call atpg_must_fail,$(ATPG_TEST)/misspelled.log,$(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_TEST)/misspelled.protocol \
	  --set sa --seed 7 --threads 2 --out $(ATPG_TEST)/misspelled,matches no input)
	@mkdir -p $(ATPG_TEST)/ports
	@sed -f $(ATPG_PORTS_EDIT) $(ATPG_CASE_PROTOCOL) > $(ATPG_TEST)/ports/ports.protocol
	@set -e; ports="--model $(ATPG_CASE) --protocol $(ATPG_TEST)/ports/ports.protocol --set tr --threads 2"; \
	  $(ATPG) $$ports --seed 7 --out $(ATPG_TEST)/ports > $(ATPG_TEST)/ports/run_tr.log; \
	  grep -h "^COVERAGE\|^PROTOCOL" $(ATPG_TEST)/ports/summary_tr.txt | sed "s/^/tr ports /"; \
	  $(call atpg_expect,$(ATPG_CASE),$(ATPG_TEST)/ports/faults_tr.txt,$(ATPG_EXPECT_ports)); \
	  $(ATPG) $$ports --check-patterns $(ATPG_TEST)/ports/patterns_tr.txt; \
	  $(ATPG) $$ports --check-faults $(ATPG_TEST)/ports/faults_tr.txt --patterns $(ATPG_TEST)/ports/patterns_tr.txt
	@sed -f tests/cases/dft_pattern_launch_flipped.sed $(ATPG_TEST)/ports/patterns_tr.txt > $(ATPG_TEST)/ports/launch_flipped.txt
	@! cmp -s $(ATPG_TEST)/ports/patterns_tr.txt $(ATPG_TEST)/ports/launch_flipped.txt
	@$(call atpg_must_fail,$(ATPG_TEST)/ports/launch_flipped.log,$(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_TEST)/ports/ports.protocol \
	  --set tr --threads 2 --check-patterns $(ATPG_TEST)/ports/launch_flipped.txt,MISMATCH)
	@sed -f tests/cases/dft_protocol_launch_misspelled.sed $(ATPG_TEST)/ports/ports.protocol > $(ATPG_TEST)/ports/misspelled.protocol
	@$(call atpg_must_fail,$(ATPG_TEST)/ports/misspelled.log,$(ATPG) --model $(ATPG_CASE) --protocol $(ATPG_TEST)/ports/misspelled.protocol \
	  --set sa --seed 7 --threads 2 --out $(ATPG_TEST)/ports/misspelled,launch a_in matches no input)
	@echo "PASS dft-engine-test"
