# ==========================================================================
# miyako_uoc.mk : layout stages of the top level
# ==========================================================================

MIYAKO_UOC_BUILD   := build/miyako_uoc
MIYAKO_UOC_FLOW    := flow/miyako_uoc
MIYAKO_UOC_NETLIST ?= build/miyako_uoc_base/synth.v
MIYAKO_UOC_SDC     ?= constraints/miyako_uoc_func.sdc
MIYAKO_UOC_THREADS := 8
OPENROAD           ?= openroad
MIYAKO_UOC_IMAGE   := doc/images/miyako_uoc_placed.png
MIYAKO_UOC_ROUTED_IMAGE := doc/images/miyako_uoc_routed.png
UOC_WAY_VIEWS      ?= build/uoc_way/views
UOC_WAY_GDS        ?= build/uoc_way/final.gds
ASAP7_PLATFORM     ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE         ?= python3

MIYAKO_UOC_WAY_LEF := $(UOC_WAY_VIEWS)/uoc_way.lef
MIYAKO_UOC_WAY_LIB := $(UOC_WAY_VIEWS)/uoc_way_SS.lib

miyako_uoc_env = PLATFORM_DIR=$(ASAP7_PLATFORM) OUT_DIR=$(MIYAKO_UOC_BUILD) CORNER=SS \
                 NETLIST=$(MIYAKO_UOC_NETLIST) SDC=$(MIYAKO_UOC_SDC) \
                 UOC_WAY_LEF=$(MIYAKO_UOC_WAY_LEF) UOC_WAY_VIEWS=$(UOC_WAY_VIEWS)
miyako_uoc_pnr = $(PNR) -no_splash -exit -threads $(MIYAKO_UOC_THREADS)

MIYAKO_UOC_MODES     := func shift capture bist
MIYAKO_UOC_SDC_FILES := $(MIYAKO_UOC_SDC) constraints/miyako_uoc.sdc
MIYAKO_UOC_ALL_SDC   := $(MIYAKO_UOC_MODES:%=constraints/miyako_uoc_%.sdc) constraints/miyako_uoc.sdc
MIYAKO_UOC_SETUP     := $(MIYAKO_UOC_FLOW)/setup.tcl flow/common/liberty.tcl $(PNR_HOOKS) $(MIYAKO_UOC_WAY_LIB)
MIYAKO_UOC_TIMED     := $(MIYAKO_UOC_SETUP) $(MIYAKO_UOC_FLOW)/rc.tcl $(MIYAKO_UOC_SDC_FILES)
MIYAKO_UOC_PIN_ORDER := $(MIYAKO_UOC_FLOW)/pin_order.csv

# Behind the tree the flow repairs at the slow and the fast corner, and
# the partition's fast view joins its slow one.
MIYAKO_UOC_REPAIR_CORNERS := SS FF
MIYAKO_UOC_BOTH_VIEWS     := $(MIYAKO_UOC_WAY_LIB) $(UOC_WAY_VIEWS)/uoc_way_FF.lib

# The tree is built in capture mode, where the APB test clock mux passes clk
MIYAKO_UOC_CTS_SDC ?= constraints/miyako_uoc_capture.sdc

# --------------------------------------------------------------------------
# Sources of the layout
# --------------------------------------------------------------------------

# The top is laid out from the RTL before the BIST_STATUS clear mend (rtl/
# with the patch taken out), and the mend goes in on the routed database
# (stage 12_eco), so that every other cell, wire and scan chain, and with
# them the grading of the production patterns, stays that of run
# top_mend_2_0 (runs/top_mend_2_2.rst). The synthesis of rtl/ itself
# (build/miyako_uoc/synth.v) is the one that the size check and the
# equivalence check read.
MIYAKO_UOC_BASE      := build/miyako_uoc_base
MIYAKO_UOC_ECO_PATCH := eco/bist_status_clear.patch
TOP_BASE_RTL          = $(patsubst rtl/uoc_tap.sv,$(MIYAKO_UOC_BASE)/uoc_tap.sv,$(TOP_RTL))

$(MIYAKO_UOC_BASE)/uoc_tap.sv: rtl/uoc_tap.sv $(MIYAKO_UOC_ECO_PATCH)
	@mkdir -p $(@D)
	patch -R -s --no-backup-if-mismatch -r - -o $$(realpath $(@D))/$(@F).new rtl/uoc_tap.sv < $(MIYAKO_UOC_ECO_PATCH)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MIYAKO_UOC_BASE)/synth.stamp: $(MIYAKO_UOC_BASE)/uoc_tap.sv

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes: the checksum
# file is rewritten only then, and the database depends on it alone.
# $(1) stage name, $(2) script, $(3) other inputs, $(4) database read,
# $(5) file written last (default: the stage's database), $(6) other
# settings of the stage (default: none)
define miyako_uoc_stage
$(MIYAKO_UOC_BUILD)/$(1).sum: $(2) $(3) miyako-uoc-always
	@mkdir -p $(MIYAKO_UOC_BUILD)/logs $(MIYAKO_UOC_BUILD)/reports
	@md5sum $(2) $(3) > $$@.new
	@echo "settings: $(strip $(6))" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(MIYAKO_UOC_BUILD)/$(strip $(or $(5),$(1).odb)): $(MIYAKO_UOC_BUILD)/$(1).sum
	$(miyako_uoc_env) $(6) IN_DB=$(strip $(4)) $(miyako_uoc_pnr) -log $(MIYAKO_UOC_BUILD)/logs/$(notdir $(1)).log $(2)
endef

$(eval $(call miyako_uoc_stage,1_floorplan,$(MIYAKO_UOC_FLOW)/floorplan.tcl,\
  $(MIYAKO_UOC_NETLIST) $(MIYAKO_UOC_WAY_LEF) flow/common/lef.tcl $(MIYAKO_UOC_SETUP) $(MIYAKO_UOC_SDC_FILES)))
$(eval $(call miyako_uoc_stage,2_pins,$(MIYAKO_UOC_FLOW)/pins.tcl,\
  $(MIYAKO_UOC_BUILD)/1_floorplan.odb $(MIYAKO_UOC_SETUP) $(MIYAKO_UOC_PIN_ORDER) flow/common/pin_order.tcl,\
  $(MIYAKO_UOC_BUILD)/1_floorplan.odb))
$(eval $(call miyako_uoc_stage,3_power,$(MIYAKO_UOC_FLOW)/power.tcl,\
  $(MIYAKO_UOC_BUILD)/2_pins.odb $(MIYAKO_UOC_SETUP) $(MIYAKO_UOC_FLOW)/rc.tcl,$(MIYAKO_UOC_BUILD)/2_pins.odb))
$(eval $(call miyako_uoc_stage,4_scan_swap,$(MIYAKO_UOC_FLOW)/scan_swap.tcl,\
  $(MIYAKO_UOC_BUILD)/3_power.odb $(MIYAKO_UOC_SETUP) flow/common/scan.tcl,$(MIYAKO_UOC_BUILD)/3_power.odb))
# Spare cell groups in the top's logic (doc/plan.rst, section on spare cells)
MIYAKO_UOC_SPARE_GROUPS := 24

$(eval $(call miyako_uoc_stage,5_global_place,$(MIYAKO_UOC_FLOW)/global_place.tcl,\
  $(MIYAKO_UOC_BUILD)/4_scan_swap.odb $(MIYAKO_UOC_TIMED) $(MIYAKO_UOC_FLOW)/spares.tcl,\
  $(MIYAKO_UOC_BUILD)/4_scan_swap.odb,,SPARE_GROUPS=$(MIYAKO_UOC_SPARE_GROUPS)))
$(eval $(call miyako_uoc_stage,6_scan_stitch,$(MIYAKO_UOC_FLOW)/scan_stitch.tcl,\
  $(MIYAKO_UOC_BUILD)/5_global_place.odb $(MIYAKO_UOC_SETUP) flow/common/scan.tcl,$(MIYAKO_UOC_BUILD)/5_global_place.odb))
$(eval $(call miyako_uoc_stage,7_repair,$(MIYAKO_UOC_FLOW)/repair.tcl,\
  $(MIYAKO_UOC_BUILD)/6_scan_stitch.odb $(MIYAKO_UOC_TIMED),$(MIYAKO_UOC_BUILD)/6_scan_stitch.odb))
$(eval $(call miyako_uoc_stage,8_detail_place,$(MIYAKO_UOC_FLOW)/detail_place.tcl,\
  $(MIYAKO_UOC_BUILD)/7_repair.odb $(MIYAKO_UOC_TIMED),$(MIYAKO_UOC_BUILD)/7_repair.odb))


# Clock tree, repair behind it, routing and fill
$(eval $(call miyako_uoc_stage,9_cts,$(MIYAKO_UOC_FLOW)/cts.tcl,\
  $(MIYAKO_UOC_BUILD)/8_detail_place.odb $(MIYAKO_UOC_TIMED) $(MIYAKO_UOC_CTS_SDC) \
  $(MIYAKO_UOC_FLOW)/clock_report.tcl flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/8_detail_place.odb,,SDC=$(MIYAKO_UOC_CTS_SDC)))
$(eval $(call miyako_uoc_stage,10_cts_repair,$(MIYAKO_UOC_FLOW)/cts_repair.tcl,\
  $(MIYAKO_UOC_BUILD)/9_cts.odb $(MIYAKO_UOC_TIMED) $(MIYAKO_UOC_BOTH_VIEWS) flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/9_cts.odb,,CORNER="$(MIYAKO_UOC_REPAIR_CORNERS)"))
$(eval $(call miyako_uoc_stage,11_global_route,$(MIYAKO_UOC_FLOW)/global_route.tcl,\
  $(MIYAKO_UOC_BUILD)/10_cts_repair.odb $(MIYAKO_UOC_TIMED) $(MIYAKO_UOC_BOTH_VIEWS) flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/10_cts_repair.odb,,CORNER="$(MIYAKO_UOC_REPAIR_CORNERS)"))
$(eval $(call miyako_uoc_stage,12_route,$(MIYAKO_UOC_FLOW)/route.tcl,\
  $(MIYAKO_UOC_BUILD)/11_global_route.odb $(MIYAKO_UOC_TIMED) $(MIYAKO_UOC_BOTH_VIEWS) flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/11_global_route.odb,,CORNER="$(MIYAKO_UOC_REPAIR_CORNERS)"))
# Rounds on the routed database, one mode and one corner a round
MIYAKO_UOC_HOLD_SDC  := constraints/miyako_uoc_capture.sdc constraints/miyako_uoc.sdc
MIYAKO_UOC_SHIFT_SDC := constraints/miyako_uoc_shift.sdc constraints/miyako_uoc.sdc

# $(1) round, $(2) database read, $(3) mode, $(4) corner, $(5) setup and
# hold margins in ps
define miyako_uoc_round
$$(eval $$(call miyako_uoc_stage,12_hold_$(1),$(MIYAKO_UOC_FLOW)/eco_hold.tcl,\
  $(MIYAKO_UOC_BUILD)/$(2).odb $(MIYAKO_UOC_SETUP) $(MIYAKO_UOC_FLOW)/rc.tcl \
  constraints/miyako_uoc_$(3).sdc constraints/miyako_uoc.sdc $(UOC_WAY_VIEWS)/uoc_way_$(4).lib flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/$(2).odb,,SDC=constraints/miyako_uoc_$(3).sdc CORNER=$(4) ROUND=$(1) \
  SETUP_MARGIN=$(word 1,$(5)) HOLD_MARGIN=$(word 2,$(5))))
endef

# Shift mode adds the APB registers' functional inputs, which capture mode
# holds by case analysis (pwdata to the enable register read -5.0 ps at SS
# and -5.6 ps at FF in shift). Its rounds come first: shift times nothing at
# speed, and its hold round at FF, run last, slowed a select chain path by
# 55 ps at SS and left it 3.9 ps short in capture and func in sign-off
# (runs/top_trial_2_0.rst). Capture mode times every core_clk path at
# speed and closes the sequence. The slow round keeps 15 ps of setup
# margin, because the fill bus through three partitions' feed-throughs read
# 10 ps less in flat timing than through their views.
$(eval $(call miyako_uoc_round,shift_FF,12_route,shift,FF,0 10))
$(eval $(call miyako_uoc_round,shift_SS,12_hold_shift_FF,shift,SS,0 5))
$(eval $(call miyako_uoc_round,FF,12_hold_shift_SS,capture,FF,0 5))
$(eval $(call miyako_uoc_round,SS,12_hold_FF,capture,SS,15 5))

# The BIST_STATUS clear mend goes in on the routed database, after the
# rounds, as a patch of eight registers and 24 gates in the TAP
$(eval $(call miyako_uoc_stage,12_eco,$(MIYAKO_UOC_FLOW)/eco_status.tcl,\
  $(MIYAKO_UOC_BUILD)/12_hold_SS.odb $(MIYAKO_UOC_TIMED) flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/12_hold_SS.odb,,WAYS=$(WAYS)))

# The patch's start, which the sign-off's frozen check compares the final
# layout with
$(MIYAKO_UOC_BUILD)/12_hold_SS.def: $(MIYAKO_UOC_BUILD)/12_hold_SS.odb flow/common/write_def.tcl
	IN_DB=$< OUT_DEF=$@ $(miyako_uoc_pnr) -log $(MIYAKO_UOC_BUILD)/logs/12_hold_SS_def.log flow/common/write_def.tcl

$(eval $(call miyako_uoc_stage,13_finish,$(MIYAKO_UOC_FLOW)/finish.tcl,\
  $(MIYAKO_UOC_BUILD)/12_eco.odb $(MIYAKO_UOC_SETUP) flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/12_eco.odb,final.odb))

# Written beside their database; the empty recipe has make look at them again
$(MIYAKO_UOC_BUILD)/bumps.toml: $(MIYAKO_UOC_BUILD)/3_power.odb ;
$(MIYAKO_UOC_BUILD)/8_detail_place.def $(MIYAKO_UOC_BUILD)/8_detail_place.v: $(MIYAKO_UOC_BUILD)/8_detail_place.odb ;
$(MIYAKO_UOC_BUILD)/final.def $(MIYAKO_UOC_BUILD)/final.v: $(MIYAKO_UOC_BUILD)/final.odb ;

# The partitions' GDS is merged in, and every cell stays an instance
$(MIYAKO_UOC_BUILD)/final.gds: $(MIYAKO_UOC_BUILD)/final.def $(MIYAKO_UOC_FLOW)/gds.py $(UOC_WAY_GDS) $(MIYAKO_UOC_WAY_LEF)
	PLATFORM_DIR=$(ASAP7_PLATFORM) UOC_WAY_LEF=$(MIYAKO_UOC_WAY_LEF) UOC_WAY_GDS=$(UOC_WAY_GDS) \
	  $(PYTHON_EXE) $(MIYAKO_UOC_FLOW)/gds.py $< $@ > $(MIYAKO_UOC_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(MIYAKO_UOC_BUILD)/logs/gds.log; exit 1; }

# The pin order is a committed input of the pins stage. This rewrites it
# from the floorplan: the micro-op pins from the partitions' select pins
# and the west edge from its runs; the south edge rows are kept.
.PHONY: pin-order-top
pin-order-top: $(MIYAKO_UOC_BUILD)/1_floorplan.odb
	$(miyako_uoc_env) IN_DB=$< PIN_ORDER=$(MIYAKO_UOC_PIN_ORDER) $(miyako_uoc_pnr) \
	  -log $(MIYAKO_UOC_BUILD)/logs/pin_order.log $(MIYAKO_UOC_FLOW)/pin_order.tcl

# The committed bump sources of sign-off equal the ones the grid stage wrote
.PHONY: check-bumps
check-bumps: $(MIYAKO_UOC_BUILD)/bumps.toml
	cmp $(MIYAKO_UOC_BUILD)/bumps.toml signoff/miyako_uoc.bumps.toml || \
	  { echo "FAIL signoff/miyako_uoc.bumps.toml differs from $<: copy the built file"; exit 1; }
	@echo "PASS bump sources equal the built ones"

# --------------------------------------------------------------------------
# Insertion delay on a trial tree
# --------------------------------------------------------------------------

# Capture mode puts the APB branch on clk. The check reads the partition's
# view and its routed report, and fails over the cap.
INSERTION_CAP_PS   ?= 650
MIYAKO_UOC_CTS_SDC ?= constraints/miyako_uoc_capture.sdc
UOC_WAY_CTS_REPORT ?= build/uoc_way/reports/final_timing_func_SS.rpt

$(MIYAKO_UOC_BUILD)/reports/insertion.rpt: $(MIYAKO_UOC_BUILD)/8_detail_place.odb $(MIYAKO_UOC_FLOW)/insertion.tcl \
  $(MIYAKO_UOC_TIMED) $(MIYAKO_UOC_CTS_SDC) $(UOC_WAY_CTS_REPORT) miyako-uoc-always
	$(miyako_uoc_env) SDC=$(MIYAKO_UOC_CTS_SDC) IN_DB=$< UOC_WAY_REPORT=$(UOC_WAY_CTS_REPORT) \
	  INSERTION_CAP_PS=$(INSERTION_CAP_PS) $(miyako_uoc_pnr) -log $(MIYAKO_UOC_BUILD)/logs/10_insertion.log \
	  $(MIYAKO_UOC_FLOW)/insertion.tcl

# --------------------------------------------------------------------------
# Reports and picture
# --------------------------------------------------------------------------

$(eval $(call miyako_uoc_stage,reports/placed,$(MIYAKO_UOC_FLOW)/report.tcl,\
  $(MIYAKO_UOC_BUILD)/8_detail_place.odb $(MIYAKO_UOC_TIMED) flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/8_detail_place.odb,reports/placed_timing.rpt))

# Placed timing in the other three modes, and timing on global routes in
# all four, at SS, one session a mode
$(foreach mode,shift capture bist,$(eval $(call miyako_uoc_stage,reports/placed_$(mode),$(MIYAKO_UOC_FLOW)/report.tcl,\
  $(MIYAKO_UOC_BUILD)/8_detail_place.odb $(MIYAKO_UOC_TIMED) constraints/miyako_uoc_$(mode).sdc flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/8_detail_place.odb,reports/placed_timing_$(mode).rpt,SDC=constraints/miyako_uoc_$(mode).sdc MODE=$(mode))))
$(foreach mode,$(MIYAKO_UOC_MODES),$(eval $(call miyako_uoc_stage,reports/groute_$(mode),$(MIYAKO_UOC_FLOW)/report.tcl,\
  $(MIYAKO_UOC_BUILD)/11_global_route.odb $(MIYAKO_UOC_TIMED) constraints/miyako_uoc_$(mode).sdc flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/11_global_route.odb,reports/groute_timing_$(mode).rpt,\
  SDC=constraints/miyako_uoc_$(mode).sdc MODE=$(mode) STAGE=global_route)))
$(eval $(call miyako_uoc_stage,reports/final_timing_func_SS,$(MIYAKO_UOC_FLOW)/report_final.tcl,\
  $(MIYAKO_UOC_BUILD)/final.odb $(MIYAKO_UOC_TIMED) flow/common/report.tcl,\
  $(MIYAKO_UOC_BUILD)/final.odb,reports/final_timing_func_SS.rpt))
$(eval $(call miyako_uoc_stage,reports/floorplan,$(MIYAKO_UOC_FLOW)/check_floorplan.tcl,\
  $(MIYAKO_UOC_BUILD)/8_detail_place.odb $(MIYAKO_UOC_SETUP),\
  $(MIYAKO_UOC_BUILD)/8_detail_place.odb,reports/floorplan_check.rpt))

# The picture is drawn in RGB and stored in grey, a third of the size; the
# documents take at most 300 KB.
$(MIYAKO_UOC_IMAGE): $(MIYAKO_UOC_BUILD)/8_detail_place.def $(MIYAKO_UOC_FLOW)/picture.tcl \
  $(MIYAKO_UOC_FLOW)/gray_png.py $(MIYAKO_UOC_WAY_LEF)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7_PLATFORM) UOC_WAY_LEF=$(MIYAKO_UOC_WAY_LEF) DEF=$< IMAGE=$(MIYAKO_UOC_BUILD)/reports/placed_rgb.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -threads $(MIYAKO_UOC_THREADS) $(MIYAKO_UOC_FLOW)/picture.tcl
	python3 $(MIYAKO_UOC_FLOW)/gray_png.py $(MIYAKO_UOC_BUILD)/reports/placed_rgb.png $@
	@size=$$(stat -c %s $@); if [ $$size -gt 307200 ]; then rm $@; echo "$@: $$size bytes, over 300 KB"; exit 1; fi

$(MIYAKO_UOC_ROUTED_IMAGE): $(MIYAKO_UOC_BUILD)/final.def $(MIYAKO_UOC_FLOW)/picture.tcl \
  $(MIYAKO_UOC_FLOW)/gray_png.py $(MIYAKO_UOC_WAY_LEF)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7_PLATFORM) UOC_WAY_LEF=$(MIYAKO_UOC_WAY_LEF) DEF=$< ROUTED=1 IMAGE=$(MIYAKO_UOC_BUILD)/reports/routed_rgb.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -threads $(MIYAKO_UOC_THREADS) $(MIYAKO_UOC_FLOW)/picture.tcl
	python3 $(MIYAKO_UOC_FLOW)/gray_png.py $(MIYAKO_UOC_BUILD)/reports/routed_rgb.png $@
	@size=$$(stat -c %s $@); if [ $$size -gt 307200 ]; then rm $@; echo "$@: $$size bytes, over 300 KB"; exit 1; fi

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# final-top builds every file of the top that its sign-off configuration
# names: the GDS and DEF, the patch's start for the frozen check, and the
# synthesis of rtl/ as its netlist (files.synth), which the layout does not
# read since it starts from the base synthesis.

.PHONY: miyako-uoc-always floorplan-top place-top report-top report-modes-top report-groute-top route-top final-top report-final-top insertion-top \
        check-floorplan-top image-top
miyako-uoc-always:

floorplan-top:       $(MIYAKO_UOC_BUILD)/3_power.odb
place-top:           $(MIYAKO_UOC_BUILD)/8_detail_place.odb $(MIYAKO_UOC_BUILD)/reports/placed_timing.rpt
report-top:          $(MIYAKO_UOC_BUILD)/reports/placed_timing.rpt
report-modes-top:    $(MIYAKO_UOC_BUILD)/reports/placed_timing.rpt \
                     $(foreach mode,shift capture bist,$(MIYAKO_UOC_BUILD)/reports/placed_timing_$(mode).rpt)
report-groute-top:   $(foreach mode,$(MIYAKO_UOC_MODES),$(MIYAKO_UOC_BUILD)/reports/groute_timing_$(mode).rpt)
route-top:           $(MIYAKO_UOC_BUILD)/12_route.odb
final-top:           $(MIYAKO_UOC_BUILD)/final.gds $(MIYAKO_UOC_BUILD)/final.v $(MIYAKO_UOC_BUILD)/12_hold_SS.def \
                     $(MIYAKO_UOC_BUILD)/synth.v
report-final-top:    $(MIYAKO_UOC_BUILD)/reports/final_timing_func_SS.rpt
insertion-top:       $(MIYAKO_UOC_BUILD)/reports/insertion.rpt
check-floorplan-top: $(MIYAKO_UOC_BUILD)/reports/floorplan_check.rpt
image-top:           $(MIYAKO_UOC_IMAGE) $(MIYAKO_UOC_ROUTED_IMAGE)
