# ==========================================================================
# uoc_way.mk : layout stages of the way partition
# ==========================================================================

UOC_WAY_BUILD   := build/uoc_way
UOC_WAY_FLOW    := flow/uoc_way
UOC_WAY_NETLIST ?= $(UOC_WAY_BUILD)/synth.v
UOC_WAY_SDC     ?= constraints/uoc_way_flow.sdc
UOC_WAY_VIEW_SDC := constraints/uoc_way_func.sdc
UOC_WAY_THREADS ?= 6
UOC_WAY_IMAGES  := doc/images/uoc_way_placed.png doc/images/uoc_way_routed.png
ASAP7_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE      ?= python3
OPENROAD        ?= openroad

uoc_way_env = PLATFORM_DIR=$(ASAP7_PLATFORM) NETLIST=$(UOC_WAY_NETLIST) \
              SDC=$(UOC_WAY_SDC) THREADS=$(UOC_WAY_THREADS)
uoc_way_pnr = $(PNR) -no_splash -exit -threads $(UOC_WAY_THREADS)

UOC_WAY_SDC_FILES := $(UOC_WAY_SDC) constraints/uoc_way.sdc
UOC_WAY_LIBERTY   := flow/common/liberty.tcl $(PNR_HOOKS)
UOC_WAY_REPAIR    := $(UOC_WAY_FLOW)/repair_cells.tcl
UOC_WAY_PIN_ORDER := $(UOC_WAY_FLOW)/pin_order.csv
UOC_WAY_MODES     := func shift capture bist
UOC_WAY_CORNERS   := SS TT FF

# Every check before the tree and the views is at the slow corner; repair
# behind the tree sees the fast corner as well, for hold.
UOC_WAY_REPAIR_CORNERS := SS FF

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes: the checksum
# file is rewritten only then, and the database depends on it alone.
# $(1) database name, $(2) script, $(3) other inputs, $(4) corners
# (default SS), $(5) file written last (default the database)
define uoc_way_stage
$(UOC_WAY_BUILD)/$(1).sum: $(2) $(3) uoc-way-always
	@mkdir -p $(UOC_WAY_BUILD)/logs $(UOC_WAY_BUILD)/reports
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(UOC_WAY_BUILD)/$(strip $(or $(5),$(1).odb)): $(UOC_WAY_BUILD)/$(1).sum
	$(uoc_way_env) CORNER="$(or $(4),SS)" $(uoc_way_pnr) -log $(UOC_WAY_BUILD)/logs/$(1).log $(2)
endef

$(eval $(call uoc_way_stage,1_floorplan,$(UOC_WAY_FLOW)/floorplan.tcl,\
  $(UOC_WAY_NETLIST) flow/common/lef.tcl $(UOC_WAY_LIBERTY)))
$(eval $(call uoc_way_stage,2_macros,$(UOC_WAY_FLOW)/macros.tcl,\
  $(UOC_WAY_BUILD)/1_floorplan.odb $(UOC_WAY_LIBERTY)))
$(eval $(call uoc_way_stage,3_pdn,$(UOC_WAY_FLOW)/pdn.tcl,\
  $(UOC_WAY_BUILD)/2_macros.odb $(UOC_WAY_LIBERTY)))
$(eval $(call uoc_way_stage,4_pins,$(UOC_WAY_FLOW)/pins.tcl,\
  $(UOC_WAY_BUILD)/3_pdn.odb $(UOC_WAY_LIBERTY) $(UOC_WAY_PIN_ORDER) flow/common/pin_order.tcl))
$(eval $(call uoc_way_stage,5_scan_swap,$(UOC_WAY_FLOW)/scan_swap.tcl,\
  $(UOC_WAY_BUILD)/4_pins.odb $(UOC_WAY_LIBERTY) flow/common/scan.tcl))
$(eval $(call uoc_way_stage,6_global_place,$(UOC_WAY_FLOW)/global_place.tcl,\
  $(UOC_WAY_BUILD)/5_scan_swap.odb $(UOC_WAY_LIBERTY) $(UOC_WAY_SDC_FILES)))
$(eval $(call uoc_way_stage,7_scan_stitch,$(UOC_WAY_FLOW)/scan_stitch.tcl,\
  $(UOC_WAY_BUILD)/6_global_place.odb $(UOC_WAY_LIBERTY) flow/common/scan.tcl))
$(eval $(call uoc_way_stage,8_place,$(UOC_WAY_FLOW)/place.tcl,\
  $(UOC_WAY_BUILD)/7_scan_stitch.odb $(UOC_WAY_LIBERTY) $(UOC_WAY_REPAIR) $(UOC_WAY_SDC_FILES)))
$(eval $(call uoc_way_stage,9_cts,$(UOC_WAY_FLOW)/cts.tcl,\
  $(UOC_WAY_BUILD)/8_place.odb $(UOC_WAY_LIBERTY) $(UOC_WAY_REPAIR) $(UOC_WAY_SDC_FILES)))
$(eval $(call uoc_way_stage,10_cts_repair,$(UOC_WAY_FLOW)/cts_repair.tcl,\
  $(UOC_WAY_BUILD)/9_cts.odb $(UOC_WAY_LIBERTY) $(UOC_WAY_REPAIR) $(UOC_WAY_SDC_FILES) \
  flow/common/report.tcl,$(UOC_WAY_REPAIR_CORNERS)))
$(eval $(call uoc_way_stage,11_global_route,$(UOC_WAY_FLOW)/global_route.tcl,\
  $(UOC_WAY_BUILD)/10_cts_repair.odb $(UOC_WAY_LIBERTY) $(UOC_WAY_REPAIR) $(UOC_WAY_SDC_FILES) \
  flow/common/report.tcl,$(UOC_WAY_REPAIR_CORNERS)))
$(eval $(call uoc_way_stage,12_route,$(UOC_WAY_FLOW)/route.tcl,\
  $(UOC_WAY_BUILD)/11_global_route.odb $(UOC_WAY_LIBERTY) $(UOC_WAY_REPAIR) $(UOC_WAY_SDC_FILES) \
  flow/common/report.tcl,$(UOC_WAY_REPAIR_CORNERS)))
$(eval $(call uoc_way_stage,12_eco,$(UOC_WAY_FLOW)/eco.tcl,\
  $(UOC_WAY_BUILD)/12_route.odb $(UOC_WAY_LIBERTY) $(UOC_WAY_REPAIR) $(UOC_WAY_SDC_FILES) \
  flow/common/report.tcl))
$(eval $(call uoc_way_stage,13_finish,$(UOC_WAY_FLOW)/finish.tcl,\
  $(UOC_WAY_BUILD)/12_eco.odb $(UOC_WAY_LIBERTY) flow/common/report.tcl,,final.odb))

# Written beside the database; the empty recipe has make look at them again
$(UOC_WAY_BUILD)/8_place.def: $(UOC_WAY_BUILD)/8_place.odb ;
$(UOC_WAY_BUILD)/final.def $(UOC_WAY_BUILD)/final.v: $(UOC_WAY_BUILD)/final.odb ;

# The GDS keeps every cell as an instance of the kit's layout
$(UOC_WAY_BUILD)/final.gds: $(UOC_WAY_BUILD)/final.def $(UOC_WAY_FLOW)/gds.py
	PLATFORM_DIR=$(ASAP7_PLATFORM) $(PYTHON_EXE) $(UOC_WAY_FLOW)/gds.py $< $@ \
	  > $(UOC_WAY_BUILD)/logs/gds.log 2>&1 || { tail -20 $(UOC_WAY_BUILD)/logs/gds.log; exit 1; }

# --------------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------------

# The pin order is a committed input of the pins stage. This rewrites it
# from the tracks and straps of the grid stage, so it must be run again
# whenever the outline changes, and the top reads the new file.
.PHONY: pin-order-way
pin-order-way: $(UOC_WAY_BUILD)/3_pdn.odb
	$(uoc_way_env) CORNER=SS PIN_ORDER=$(UOC_WAY_PIN_ORDER) $(uoc_way_pnr) \
	  -log $(UOC_WAY_BUILD)/logs/pin_order.log $(UOC_WAY_FLOW)/pin_order.tcl

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

UOC_WAY_REPORTS := $(UOC_WAY_BUILD)/reports

# Inputs' checksum of a report, rewritten only when their content changes
# $(1) checksum file, $(2) inputs
define uoc_way_checksum
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(UOC_WAY_REPORTS)/place_timing.sum: $(UOC_WAY_FLOW)/report.tcl $(UOC_WAY_BUILD)/8_place.odb \
    $(UOC_WAY_LIBERTY) $(UOC_WAY_SDC_FILES) flow/common/report.tcl uoc-way-always
	$(call uoc_way_checksum,$@,$(filter-out uoc-way-always,$^))

$(UOC_WAY_REPORTS)/place_timing.rpt: $(UOC_WAY_REPORTS)/place_timing.sum
	$(uoc_way_env) CORNER=SS $(uoc_way_pnr) -log $@ $(UOC_WAY_FLOW)/report.tcl

# Placed and globally routed timing of each sign-off mode at SS, one session
# each, to judge the layout before detailed routing
UOC_WAY_EARLY_REPORTS := $(foreach stage,place groute,$(foreach mode,$(UOC_WAY_MODES),\
                           $(UOC_WAY_REPORTS)/$(stage)_timing_$(mode).rpt))

$(UOC_WAY_REPORTS)/place_timing_%.sum: $(UOC_WAY_FLOW)/report.tcl $(UOC_WAY_BUILD)/8_place.odb \
    $(UOC_WAY_LIBERTY) constraints/uoc_way_%.sdc constraints/uoc_way.sdc flow/common/report.tcl uoc-way-always
	$(call uoc_way_checksum,$@,$(filter-out uoc-way-always,$^))

$(UOC_WAY_REPORTS)/place_timing_%.rpt: $(UOC_WAY_REPORTS)/place_timing_%.sum
	$(uoc_way_env) SDC=constraints/uoc_way_$*.sdc STAGE=placed CORNER=SS $(uoc_way_pnr) -log $@ \
	  $(UOC_WAY_FLOW)/report.tcl

$(UOC_WAY_REPORTS)/groute_timing_%.sum: $(UOC_WAY_FLOW)/report.tcl $(UOC_WAY_BUILD)/11_global_route.odb \
    $(UOC_WAY_LIBERTY) constraints/uoc_way_%.sdc constraints/uoc_way.sdc flow/common/report.tcl uoc-way-always
	$(call uoc_way_checksum,$@,$(filter-out uoc-way-always,$^))

$(UOC_WAY_REPORTS)/groute_timing_%.rpt: $(UOC_WAY_REPORTS)/groute_timing_%.sum
	$(uoc_way_env) SDC=constraints/uoc_way_$*.sdc STAGE=global_route CORNER=SS $(uoc_way_pnr) -log $@ \
	  $(UOC_WAY_FLOW)/report.tcl

.PRECIOUS: $(UOC_WAY_REPORTS)/place_timing_%.sum $(UOC_WAY_REPORTS)/groute_timing_%.sum

# Routed timing, one session for each mode and corner
UOC_WAY_FINAL_REPORTS := $(foreach mode,$(UOC_WAY_MODES),$(foreach corner,SS FF,\
                           $(UOC_WAY_REPORTS)/final_timing_$(mode)_$(corner).rpt))

$(UOC_WAY_REPORTS)/final_timing_%.sum: $(UOC_WAY_FLOW)/report_final.tcl $(UOC_WAY_BUILD)/final.odb \
    $(UOC_WAY_LIBERTY) constraints/uoc_way.sdc constraints/uoc_way_func.sdc constraints/uoc_way_shift.sdc \
    constraints/uoc_way_capture.sdc constraints/uoc_way_bist.sdc flow/common/report.tcl uoc-way-always
	$(call uoc_way_checksum,$@,$(filter-out uoc-way-always,$^))

$(UOC_WAY_REPORTS)/final_timing_%.rpt: $(UOC_WAY_REPORTS)/final_timing_%.sum
	$(uoc_way_env) SDC=constraints/uoc_way_$(word 1,$(subst _, ,$*)).sdc CORNER=$(word 2,$(subst _, ,$*)) \
	  $(uoc_way_pnr) -log $@ $(UOC_WAY_FLOW)/report_final.tcl

.PRECIOUS: $(UOC_WAY_REPORTS)/final_timing_%.sum

# --------------------------------------------------------------------------
# Views for the top
# --------------------------------------------------------------------------

# One session for each corner, so that no view takes another corner's delays
UOC_WAY_LIBS := $(UOC_WAY_CORNERS:%=$(UOC_WAY_BUILD)/views/uoc_way_%.lib)

$(UOC_WAY_BUILD)/views/uoc_way_%.sum: $(UOC_WAY_FLOW)/views.tcl $(UOC_WAY_BUILD)/final.odb \
    $(UOC_WAY_LIBERTY) $(UOC_WAY_VIEW_SDC) constraints/uoc_way.sdc uoc-way-always
	$(call uoc_way_checksum,$@,$(filter-out uoc-way-always,$^))

$(UOC_WAY_BUILD)/views/uoc_way_%.lib: $(UOC_WAY_BUILD)/views/uoc_way_%.sum
	$(uoc_way_env) SDC=$(UOC_WAY_VIEW_SDC) CORNER=$* $(uoc_way_pnr) -log $(UOC_WAY_BUILD)/logs/views_$*.log \
	  $(UOC_WAY_FLOW)/views.tcl

.PRECIOUS: $(UOC_WAY_BUILD)/views/uoc_way_%.sum

$(UOC_WAY_BUILD)/views/uoc_way.lef: $(UOC_WAY_BUILD)/views/uoc_way_SS.lib ;

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

doc/images/uoc_way_placed.png: $(UOC_WAY_BUILD)/8_place.def
doc/images/uoc_way_routed.png: $(UOC_WAY_BUILD)/final.def

$(UOC_WAY_IMAGES): $(UOC_WAY_FLOW)/picture.tcl flow/common/lef.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7_PLATFORM) DEF=$(filter %.def,$^) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(UOC_WAY_THREADS) -exit $(UOC_WAY_FLOW)/picture.tcl

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: uoc-way-always floorplan-way place-way cts-way route-way final-way report-way \
        views-way image-way
uoc-way-always:

floorplan-way: $(UOC_WAY_BUILD)/4_pins.odb
place-way:     $(UOC_WAY_BUILD)/8_place.odb $(UOC_WAY_REPORTS)/place_timing.rpt
cts-way:       $(UOC_WAY_BUILD)/10_cts_repair.odb
route-way:     $(UOC_WAY_BUILD)/12_route.odb
final-way:     $(UOC_WAY_BUILD)/final.gds $(UOC_WAY_BUILD)/final.v
report-way:    $(UOC_WAY_REPORTS)/place_timing.rpt $(UOC_WAY_EARLY_REPORTS) $(UOC_WAY_FINAL_REPORTS)
views-way:     $(UOC_WAY_LIBS) $(UOC_WAY_BUILD)/views/uoc_way.lef
image-way:     $(UOC_WAY_IMAGES)
