# ==========================================================================
# handoff.mk : hand-off views of both levels
# ==========================================================================

HANDOFF_SOURCE   ?= build
HANDOFF_DIR      ?= build/handoff
HANDOFF_LEVELS   := uoc_way miyako_uoc
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift capture bist
HANDOFF_THREADS  := 4
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

handoff_pnr = $(PNR) -no_splash -exit -threads $(HANDOFF_THREADS)

# --------------------------------------------------------------------------
# Views of the top
# --------------------------------------------------------------------------

# One session for each corner, as for the partition, and the partition's
# view of the same corner
HANDOFF_TOP        := $(HANDOFF_SOURCE)/miyako_uoc
HANDOFF_TOP_VIEWS  := $(HANDOFF_TOP)/views
HANDOFF_WAY_VIEWS  := $(HANDOFF_SOURCE)/uoc_way/views
HANDOFF_TOP_SDC    := constraints/miyako_uoc_views.sdc constraints/miyako_uoc_func.sdc constraints/miyako_uoc.sdc
HANDOFF_TOP_SCRIPT := flow/miyako_uoc/views.tcl flow/miyako_uoc/setup.tcl flow/common/liberty.tcl $(PNR_HOOKS)
HANDOFF_TOP_LIBS   := $(HANDOFF_CORNERS:%=$(HANDOFF_TOP_VIEWS)/miyako_uoc_%.lib)

$(HANDOFF_TOP_LIBS): $(HANDOFF_TOP_VIEWS)/miyako_uoc_%.lib: $(HANDOFF_TOP)/final.odb \
    $(HANDOFF_WAY_VIEWS)/uoc_way_%.lib $(HANDOFF_TOP_SCRIPT) $(HANDOFF_TOP_SDC)
	@mkdir -p $(HANDOFF_TOP)/logs
	PLATFORM_DIR=$(HANDOFF_PLATFORM) OUT_DIR=$(HANDOFF_TOP) IN_DB=$< CORNER=$* \
	  UOC_WAY_VIEWS=$(HANDOFF_WAY_VIEWS) SDC=$(firstword $(HANDOFF_TOP_SDC)) \
	  $(handoff_pnr) -log $(HANDOFF_TOP)/logs/views_$*.log flow/miyako_uoc/views.tcl > /dev/null

$(HANDOFF_TOP_VIEWS)/miyako_uoc.lef: $(HANDOFF_TOP_VIEWS)/miyako_uoc_SS.lib ;

# --------------------------------------------------------------------------
# Files of each level
# --------------------------------------------------------------------------

# $(1) level. The GDS, netlist and views are copies of the flow's files,
# the parasitics are extracted once a corner, and every mode's SDC goes
# with the shared file that it sources from its own folder.
define handoff_level
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.spef) \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(1)_%.sdc) $(HANDOFF_DIR)/$(1)/$(1).sdc

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SOURCE)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_SOURCE)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_SOURCE)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)%sdc: constraints/$(1)%sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE)/$(1)/final.odb flow/common/spef.tcl flow/common/liberty.tcl \
    $(PNR_HOOKS)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	PLATFORM_DIR=$(HANDOFF_PLATFORM) CORNER=$$* IN_DB=$$< OUT_SPEF=$$@ \
	  $$(handoff_pnr) -log $(HANDOFF_DIR)/logs/spef_$(1)_$$*.log flow/common/spef.tcl > /dev/null
endef

HANDOFF_FILES :=
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# --------------------------------------------------------------------------
# Check of the views and manifest
# --------------------------------------------------------------------------

# Both levels are checked before the result counts, and the log is kept
# only when both pass
$(HANDOFF_DIR)/views_check.log: $(HANDOFF_FILES) scripts/check_views.py
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/check_views.py $$level $(HANDOFF_DIR)/$$level || status=1; \
	done > $@.new 2>&1; cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else echo "FAIL hand-off views, see $@.new"; exit 1; fi

# The manifest is written at every run and replaced only when it changes,
# so that it names the checkout the files were last found current against
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_DIR)/views_check.log scripts/handoff_manifest.py handoff-always
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_LEVELS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@cat $@

# --------------------------------------------------------------------------
# Check of the views on bad inputs
# --------------------------------------------------------------------------

# The check must fail on a partition view that lost one pin, and on an FF
# view that is the SS view renamed
HANDOFF_BAD     := build/handoff_bad
HANDOFF_BAD_WAY := $(HANDOFF_SOURCE)/uoc_way

handoff-bad: $(HANDOFF_BAD_WAY)/final.v $(HANDOFF_BAD_WAY)/views/uoc_way.lef \
    $(HANDOFF_CORNERS:%=$(HANDOFF_BAD_WAY)/views/uoc_way_%.lib) scripts/check_views.py \
    tests/cases/views_pin_removed.sed tests/cases/views_ff_from_ss.sed
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/pin $(HANDOFF_BAD)/corner
	for folder in pin corner; do \
	  ln -s $(abspath $(HANDOFF_BAD_WAY))/final.v $(HANDOFF_BAD)/$$folder/uoc_way.v; \
	  ln -s $(abspath $(HANDOFF_BAD_WAY))/views/uoc_way.lef $(HANDOFF_BAD)/$$folder/uoc_way.lef; \
	done
	ln -s $(abspath $(HANDOFF_BAD_WAY))/views/uoc_way_SS.lib $(HANDOFF_BAD)/pin/uoc_way_SS.lib
	ln -s $(abspath $(HANDOFF_BAD_WAY))/views/uoc_way_FF.lib $(HANDOFF_BAD)/pin/uoc_way_FF.lib
	sed -f tests/cases/views_pin_removed.sed $(HANDOFF_BAD_WAY)/views/uoc_way_TT.lib > $(HANDOFF_BAD)/pin/uoc_way_TT.lib
	! grep -q '^ *pin("hit")' $(HANDOFF_BAD)/pin/uoc_way_TT.lib
	! python3 scripts/check_views.py uoc_way $(HANDOFF_BAD)/pin > $(HANDOFF_BAD)/pin.log 2>&1
	grep '^FAIL uoc_way lib TT pins: 1 missing (hit)$$' $(HANDOFF_BAD)/pin.log
	ln -s $(abspath $(HANDOFF_BAD_WAY))/views/uoc_way_SS.lib $(HANDOFF_BAD)/corner/uoc_way_SS.lib
	ln -s $(abspath $(HANDOFF_BAD_WAY))/views/uoc_way_TT.lib $(HANDOFF_BAD)/corner/uoc_way_TT.lib
	sed -f tests/cases/views_ff_from_ss.sed $(HANDOFF_BAD_WAY)/views/uoc_way_SS.lib > $(HANDOFF_BAD)/corner/uoc_way_FF.lib
	grep -q '^library (uoc_way_FF)' $(HANDOFF_BAD)/corner/uoc_way_FF.lib
	! python3 scripts/check_views.py uoc_way $(HANDOFF_BAD)/corner > $(HANDOFF_BAD)/corner.log 2>&1
	grep '^FAIL uoc_way lib FF corner: 0.63 V and 100 C, not 0.77 V and 0 C$$' $(HANDOFF_BAD)/corner.log
	grep '^FAIL uoc_way delays: ' $(HANDOFF_BAD)/corner.log

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: handoff handoff-bad handoff-always views-top
handoff-always:

views-top: $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_VIEWS)/miyako_uoc.lef
handoff:   $(HANDOFF_DIR)/manifest.tsv
