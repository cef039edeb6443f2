# ============================================================================
# synth.mk : synthesis rules for both levels
# ============================================================================

# A netlist is rebuilt when the hash of its inputs changes. The stamp holds
# that hash and is rewritten only when it differs, so dates do not matter.

WAYS ?= 8

WAY_RTL := $(sort $(wildcard rtl/uoc_way*.sv)) \
           rtl/uoc_sram_64x256.sv rtl/uoc_sram_64x28.sv rtl/uoc_sram_collar.sv \
           rtl/uoc_clock_gate.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))

WAY_SYNTH_INPUTS := $(WAY_RTL) $(SYNTH_SCRIPT) tools/tools.mk \
                    constraints/uoc_way.sdc constraints/uoc_way_func.sdc
TOP_SYNTH_INPUTS := $(TOP_RTL) $(SYNTH_SCRIPT) tools/tools.mk \
                    constraints/miyako_uoc.sdc constraints/miyako_uoc_func.sdc \
                    constraints/miyako_uoc_synth.sdc

define input_stamp
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_VERSION) $(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/uoc_way/synth.stamp: FORCE
	$(call input_stamp,uoc_way,$(WAY_SYNTH_INPUTS))

build/miyako_uoc/synth.stamp: FORCE
	$(call input_stamp,miyako_uoc WAYS=$(WAYS),$(TOP_SYNTH_INPUTS))

build/uoc_way/synth.v: build/uoc_way/synth.stamp
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) uoc_way - $(WAY_RTL) > build/uoc_way/synth.log 2>&1 \
	  || { tail -40 build/uoc_way/synth.log; exit 1; }

build/miyako_uoc/synth.v: build/miyako_uoc/synth.stamp
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) miyako_uoc $(WAYS) $(TOP_RTL) > build/miyako_uoc/synth.log 2>&1 \
	  || { tail -40 build/miyako_uoc/synth.log; exit 1; }

# The top's layout starts from the sources that flow/miyako_uoc.mk names in
# TOP_BASE_RTL, in the order of TOP_RTL, synthesized into a folder of their
# own by the same script
TOP_BASE_INPUTS = $(TOP_BASE_RTL) $(SYNTH_SCRIPT) tools/tools.mk \
                  constraints/miyako_uoc.sdc constraints/miyako_uoc_func.sdc \
                  constraints/miyako_uoc_synth.sdc

build/miyako_uoc_base/synth.stamp: FORCE
	$(call input_stamp,miyako_uoc WAYS=$(WAYS),$(TOP_BASE_INPUTS))

build/miyako_uoc_base/synth.v: build/miyako_uoc_base/synth.stamp
	SYNTH_OUT=build/miyako_uoc_base SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) miyako_uoc $(WAYS) \
	  $(TOP_BASE_RTL) > build/miyako_uoc_base/synth.log 2>&1 || { tail -40 build/miyako_uoc_base/synth.log; exit 1; }

.PHONY: FORCE
FORCE:
