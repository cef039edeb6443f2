# ==========================================================================
# handoff.mk : hand-off views of both levels
# ==========================================================================

HANDOFF_SOURCE     ?= build
HANDOFF_WAY_SOURCE ?= $(HANDOFF_SOURCE)/uoc_way
HANDOFF_TOP_SOURCE ?= $(HANDOFF_SOURCE)/miyako_uoc
HANDOFF_DIR        ?= build/handoff
HANDOFF_LEVELS     := uoc_way miyako_uoc
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift capture bist
HANDOFF_THREADS    := 4
HANDOFF_PLATFORM   ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

handoff_pnr   = $(PNR) -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_timer = $(OPENROAD) -no_splash -no_init -exit -threads $(HANDOFF_THREADS)

# --------------------------------------------------------------------------
# Views of the top
# --------------------------------------------------------------------------

# One session for each corner, as for the partition, and the partition's
# view of the same corner
HANDOFF_TOP        := $(HANDOFF_TOP_SOURCE)
HANDOFF_TOP_VIEWS  := $(HANDOFF_TOP)/views
HANDOFF_WAY_VIEWS  := $(HANDOFF_WAY_SOURCE)/views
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

# $(1) level, $(2) folder of its final layout, $(3) folder of the
# partition's views where the level places it. The GDS, netlist and views
# are copies of the flow's files, and the parasitics are extracted once a
# corner.
define handoff_level
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_%.sdc))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(2)/final.odb flow/common/spef.tcl flow/common/liberty.tcl $(PNR_HOOKS)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	PLATFORM_DIR=$(HANDOFF_PLATFORM) CORNER=$$* IN_DB=$$< OUT_SPEF=$$@ \
	  $$(handoff_pnr) -log $(HANDOFF_DIR)/logs/spef_$(1)_$$*.log flow/common/spef.tcl > /dev/null

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(2),$(3),$(mode))))
endef

# $(1) level, $(2) layout folder, $(3) partition views, $(4) mode. Each
# corner's SDC is the sign-off file of the mode as read on the final
# layout, with every port delay a number, so that it sources no file. The
# timer is OpenROAD's, which the sign-off command also runs, and it reads
# the layout as DEF.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(4)_%.sdc: $(2)/final.def $(HANDOFF_DIR)/$(1)/$(1)_%.spef \
    constraints/$(1)_$(4).sdc constraints/$(1).sdc scripts/handoff_sdc.tcl flow/common/lef.tcl \
    $(if $(3),$(3)/uoc_way.lef $(3)/uoc_way_%.lib)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	PLATFORM_DIR=$(HANDOFF_PLATFORM) LEVEL=$(1) MODE=$(4) CORNER=$$* DEF=$(2)/final.def \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$*.spef SDC=constraints/$(1)_$(4).sdc HELPER=$(HANDOFF_SDC_HELPER) \
	  OUT=$$@ THREADS=$(HANDOFF_THREADS) \
	  $(if $(3),PARTITION_LEF=$(3)/uoc_way.lef PARTITION_LIB=$(3)/uoc_way_$$*.lib) \
	  $$(handoff_timer) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$(1)_$(4)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/sdc_$(1)_$(4)_$$*.log; exit 1; }
	@grep '^mean arrival' $(HANDOFF_DIR)/logs/sdc_$(1)_$(4)_$$*.log
endef

HANDOFF_FILES :=
$(eval $(call handoff_level,uoc_way,$(HANDOFF_WAY_SOURCE),))
$(eval $(call handoff_level,miyako_uoc,$(HANDOFF_TOP_SOURCE),$(HANDOFF_WAY_VIEWS)))

# --------------------------------------------------------------------------
# Check of the views and manifest
# --------------------------------------------------------------------------

# Both levels are checked before the result counts, and the log is kept
# only when both pass. An SDC that make no longer writes (such as the
# shared files of the sign-off set, copied by earlier versions) is removed
# first, since the manifest lists the folder as it finds it.
HANDOFF_STALE_SDC = $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/%/*.sdc)))

# HANDOFF_CHECK_<level> holds the further arguments of a level's check
# (the STIL files of the top, added by dft/stil.mk).
$(HANDOFF_DIR)/views_check.log: $(HANDOFF_FILES) scripts/check_views.py
	$(if $(HANDOFF_STALE_SDC),rm -f $(HANDOFF_STALE_SDC))
	@status=0; { $(foreach level,$(HANDOFF_LEVELS),\
	  python3 scripts/check_views.py $(level) $(HANDOFF_DIR)/$(level) $(HANDOFF_CHECK_$(level)) || status=1;) \
	} > $@.new 2>&1; cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else echo "FAIL hand-off views, see $@.new"; exit 1; fi

# The manifest is written at every run and replaced only when it changes,
# so that it names the checkout the files were last found current against.
# HANDOFF_EXTRA_ROWS prints the rows of files outside the level folders
# (the STIL files).
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_DIR)/views_check.log scripts/handoff_manifest.py handoff-always
	{ python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_LEVELS) && $(HANDOFF_EXTRA_ROWS) true; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@cat $@

# --------------------------------------------------------------------------
# Check of the views on bad inputs
# --------------------------------------------------------------------------

# The check must fail on a partition view that lost one pin, on an FF
# view that is the SS view renamed, and on an SDC that sources the sign-off
# command's helper, calls its procedure and reads an environment variable.
# Each folder holds the partition's hand-off SDCs, so that only its own
# fault is found there.
HANDOFF_BAD     := build/handoff_bad
HANDOFF_BAD_WAY := $(HANDOFF_WAY_SOURCE)
HANDOFF_WAY_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=uoc_way_$(mode)_%.sdc))

handoff-bad: $(HANDOFF_BAD_WAY)/final.v $(HANDOFF_BAD_WAY)/views/uoc_way.lef \
    $(HANDOFF_CORNERS:%=$(HANDOFF_BAD_WAY)/views/uoc_way_%.lib) $(HANDOFF_WAY_SDC:%=$(HANDOFF_DIR)/uoc_way/%) \
    scripts/check_views.py tests/cases/views_pin_removed.sed tests/cases/views_ff_from_ss.sed \
    tests/cases/views_sdc_helper.sed
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/pin $(HANDOFF_BAD)/corner $(HANDOFF_BAD)/sdc
	for folder in pin corner sdc; do \
	  ln -s $(abspath $(HANDOFF_BAD_WAY))/final.v $(HANDOFF_BAD)/$$folder/uoc_way.v; \
	  ln -s $(abspath $(HANDOFF_BAD_WAY))/views/uoc_way.lef $(HANDOFF_BAD)/$$folder/uoc_way.lef; \
	  for file in $(HANDOFF_WAY_SDC); do \
	    ln -s $(abspath $(HANDOFF_DIR))/uoc_way/$$file $(HANDOFF_BAD)/$$folder/$$file; \
	  done; \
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
	for corner in $(HANDOFF_CORNERS); do \
	  ln -s $(abspath $(HANDOFF_BAD_WAY))/views/uoc_way_$$corner.lib $(HANDOFF_BAD)/sdc/uoc_way_$$corner.lib; \
	done
	rm $(HANDOFF_BAD)/sdc/uoc_way_func_SS.sdc
	sed -f tests/cases/views_sdc_helper.sed $(HANDOFF_DIR)/uoc_way/uoc_way_func_SS.sdc > $(HANDOFF_BAD)/sdc/uoc_way_func_SS.sdc
	grep -q '^source ' $(HANDOFF_BAD)/sdc/uoc_way_func_SS.sdc
	! python3 scripts/check_views.py uoc_way $(HANDOFF_BAD)/sdc > $(HANDOFF_BAD)/sdc.log 2>&1
	grep '^FAIL uoc_way sdc func SS: .*sources /opt/signoff/sdc.tcl' $(HANDOFF_BAD)/sdc.log
	grep '^FAIL uoc_way sdc func SS: .*calls at_mean_arrival, which a plain timer lacks' $(HANDOFF_BAD)/sdc.log
	grep '^FAIL uoc_way sdc func SS: .*reads the environment variable CORE_PERIOD' $(HANDOFF_BAD)/sdc.log
	grep '^FAIL check_views uoc_way: 1 of ' $(HANDOFF_BAD)/sdc.log

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: handoff handoff-bad handoff-always views-top
handoff-always:

views-top: $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_VIEWS)/miyako_uoc.lef
handoff:   $(HANDOFF_DIR)/manifest.tsv
