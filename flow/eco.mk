# ==========================================================================
# eco.mk : release 1.1 change on the routed top
# ==========================================================================

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tests/capture/*.sv))

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# The patches apply to a copy, so that rtl/, tb/ and the netlist benches
# keep building and testing release 1.0. The copy is redone when the
# content of a patch or a source changes.
$(ECO_BUILD)/src.sum: $(ECO_PATCHES) $(ECO_SOURCES) eco-always
	@mkdir -p $(ECO_BUILD)
	@md5sum $(ECO_PATCHES) $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/capture $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	printf "%s\n" $(ECO_PATCHES) > $@

.PHONY: eco-src eco-always
eco-src: $(ECO_SRC)/applied
eco-always:

# --------------------------------------------------------------------------
# Patch of the routed top
# --------------------------------------------------------------------------

ECO_TOP      := build/miyako_uoc_eco
ECO_START    := build/miyako_uoc
ECO_FLOW     := flow/miyako_uoc_eco
ECO_THREADS  := 8
ECO_LIB_DIR  := $(ASAP7_PLATFORM)/lib/NLDM
ECO_LIBERTY  := $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(foreach group,AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 \
                  SIMPLE_RVT_SS_nldm_211120,$(ECO_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)

# Spare groups in the top's logic (doc/plan.rst, section on spare cells)
ECO_SPARE_GROUPS := 24

# The patch is found by simulating both netlists from the same random
# register and port values, with scan_en low as the equivalence checks
# hold it; the scan outputs, tied low in the RTL, are not judged.
ECO_PATCH_INPUTS  := $(ECO_TOP)/synth.v $(ECO_START)/final.v $(ECO_START)/final.def build/uoc_way/final.v \
                     scripts/eco_patch.py
ECO_PATCH_OPTIONS := --constant scan_en=0 --unjudged 'scan_out*'

$(ECO_TOP)/patch.sum: $(ECO_PATCH_INPUTS) eco-always
	@mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs
	@md5sum $(ECO_PATCH_INPUTS) > $@.new
	@echo "options: $(ECO_PATCH_OPTIONS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.sum
	python3 scripts/eco_patch.py --old $(ECO_START)/final.v --old-def $(ECO_START)/final.def \
	  --new $(ECO_TOP)/synth.v --block build/uoc_way/final.v --liberty $(ECO_LIBERTY) $(ECO_PATCH_OPTIONS) \
	  --tcl $@.new --report $(ECO_TOP)/reports/patch.rpt > $(ECO_TOP)/logs/patch_netlist.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/patch_netlist.log; exit 1; }
	@mv $@.new $@

eco_env = PLATFORM_DIR=$(ASAP7_PLATFORM) OUT_DIR=$(ECO_TOP) CORNER=SS SDC=$(MIYAKO_UOC_SDC) \
          UOC_WAY_LEF=$(MIYAKO_UOC_WAY_LEF) UOC_WAY_VIEWS=$(UOC_WAY_VIEWS) THREADS=$(ECO_THREADS)
eco_pnr = $(PNR) -no_splash -exit -threads $(ECO_THREADS)

# $(1) stage, $(2) script, $(3) other inputs, $(4) database read, $(5) file
# written last (default: the stage's database), $(6) other settings
define eco_stage
$(ECO_TOP)/$(1).sum: $(2) $(3) eco-always
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@md5sum $(2) $(3) > $$@.new
	@echo "settings: $(strip $(6))" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_TOP)/$(strip $(or $(5),$(1).odb)): $(ECO_TOP)/$(1).sum
	$(eco_env) $(6) IN_DB=$(strip $(4)) $(eco_pnr) -log $(ECO_TOP)/logs/$(notdir $(1)).log $(2)
endef

$(eval $(call eco_stage,1_patch,$(ECO_FLOW)/patch.tcl,\
  $(ECO_START)/final.odb $(ECO_TOP)/patch.tcl $(MIYAKO_UOC_SETUP),\
  $(ECO_START)/final.odb,,PATCH_TCL=$(ECO_TOP)/patch.tcl SPARE_GROUPS=$(ECO_SPARE_GROUPS)))
$(eval $(call eco_stage,2_route,$(ECO_FLOW)/route.tcl,\
  $(ECO_TOP)/1_patch.odb $(MIYAKO_UOC_TIMED) flow/common/report.tcl,$(ECO_TOP)/1_patch.odb))

# Rounds on the routed database as in the flow of release 1.0, with the
# cells of release 1.0 held
# $(1) round, $(2) database read, $(3) mode, $(4) corner, $(5) margins in ps
define eco_round
$$(eval $$(call eco_stage,3_round_$(1),$(ECO_FLOW)/round.tcl,\
  $(ECO_TOP)/$(2).odb $(MIYAKO_UOC_SETUP) $(MIYAKO_UOC_FLOW)/rc.tcl \
  constraints/miyako_uoc_$(3).sdc constraints/miyako_uoc.sdc $(UOC_WAY_VIEWS)/uoc_way_$(4).lib flow/common/report.tcl,\
  $(ECO_TOP)/$(2).odb,,SDC=constraints/miyako_uoc_$(3).sdc CORNER=$(4) ROUND=$(1) \
  SETUP_MARGIN=$(word 1,$(5)) HOLD_MARGIN=$(word 2,$(5)) START_CELLS=$(ECO_TOP)/reports/start_cells.txt))
endef
$(eval $(call eco_round,FF,2_route,capture,FF,0 5))
$(eval $(call eco_round,SS,3_round_FF,capture,SS,15 5))
$(eval $(call eco_round,shift_FF,3_round_SS,shift,FF,0 10))
$(eval $(call eco_round,shift_SS,3_round_shift_FF,shift,SS,0 5))
$(eval $(call eco_stage,4_finish,$(MIYAKO_UOC_FLOW)/finish.tcl,\
  $(ECO_TOP)/3_round_shift_SS.odb $(MIYAKO_UOC_SETUP) flow/common/report.tcl,\
  $(ECO_TOP)/3_round_shift_SS.odb,final.odb))

$(ECO_TOP)/final.def $(ECO_TOP)/final.v: $(ECO_TOP)/final.odb ;

# The partitions' GDS is the release 1.0 file
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(MIYAKO_UOC_FLOW)/gds.py $(UOC_WAY_GDS) $(MIYAKO_UOC_WAY_LEF)
	PLATFORM_DIR=$(ASAP7_PLATFORM) UOC_WAY_LEF=$(MIYAKO_UOC_WAY_LEF) UOC_WAY_GDS=$(UOC_WAY_GDS) \
	  $(PYTHON_EXE) $(MIYAKO_UOC_FLOW)/gds.py $< $@ > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }

$(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb flow/common/spef.tcl flow/common/liberty.tcl
	PLATFORM_DIR=$(ASAP7_PLATFORM) CORNER=SS IN_DB=$< OUT_SPEF=$@ \
	  $(PNR) $(PNR_FLAGS) -log $(ECO_TOP)/logs/spef.log flow/common/spef.tcl > /dev/null

.PHONY: eco-synth eco-patch eco-route eco-top
eco-synth: $(ECO_TOP)/synth.v
eco-patch: $(ECO_TOP)/1_patch.odb
eco-route: $(ECO_TOP)/2_route.odb
eco-top:   $(ECO_TOP)/final.gds $(ECO_TOP)/final.v

# --------------------------------------------------------------------------
# Own checks on the patched top
# --------------------------------------------------------------------------

# The checks of release 1.0, on the patched database and the patched RTL
ECO_CHECKS := $(MODES:%=gate-top-%) check-layout-top scan-sim-top capture-sim-top fourstate-top \
              fourstate-netlist bist-netlist
ECO_CHECK_VARS = GATE_TOP=$(ECO_TOP) GATE_DIR=build/gate_eco LAYOUT_TOP=$(ECO_TOP) \
  FLAT_TOP=$(ECO_TOP) FLAT_DIR=build/flat_eco TOP_NETLIST=$(ECO_TOP)/final.v TESTS_BUILD=build/tests_eco \
  CAPTURE_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" FOURSTATE_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
  CAPTURE_BENCH=$(ECO_SRC)/tests/capture/capture_tb.sv

.PHONY: eco-checks
eco-checks: $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/final.spef
	$(MAKE) --no-print-directory -k -j 4 flat $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECK_VARS)

# Worst paths through the changed logic, before and after, at SS
$(ECO_TOP)/reports/changed_paths_1.0.rpt: $(ECO_START)/final.odb $(ECO_FLOW)/report.tcl $(MIYAKO_UOC_TIMED)
	$(eco_env) IN_DB=$< REPORT=$@ $(eco_pnr) -log $(ECO_TOP)/logs/report_1.0.log $(ECO_FLOW)/report.tcl
$(ECO_TOP)/reports/changed_paths_1.1.rpt: $(ECO_TOP)/final.odb $(ECO_FLOW)/report.tcl $(MIYAKO_UOC_TIMED)
	$(eco_env) IN_DB=$< REPORT=$@ $(eco_pnr) -log $(ECO_TOP)/logs/report_1.1.log $(ECO_FLOW)/report.tcl

.PHONY: eco-report
eco-report: $(ECO_TOP)/reports/changed_paths_1.0.rpt $(ECO_TOP)/reports/changed_paths_1.1.rpt
	paste $^ | grep -v '^#'

# Picture of the patched top, drawn as the release 1.0 one
ECO_ROUTED_IMAGE := doc/images/miyako_uoc_eco_routed.png

$(ECO_ROUTED_IMAGE): $(ECO_TOP)/final.def $(MIYAKO_UOC_FLOW)/picture.tcl $(MIYAKO_UOC_FLOW)/gray_png.py $(MIYAKO_UOC_WAY_LEF)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7_PLATFORM) UOC_WAY_LEF=$(MIYAKO_UOC_WAY_LEF) DEF=$< ROUTED=1 IMAGE=$(ECO_TOP)/reports/routed_rgb.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -threads 4 $(MIYAKO_UOC_FLOW)/picture.tcl
	python3 $(MIYAKO_UOC_FLOW)/gray_png.py $(ECO_TOP)/reports/routed_rgb.png $@
	@size=$$(stat -c %s $@); if [ $$size -gt 307200 ]; then rm $@; echo "$@: $$size bytes, over 300 KB"; exit 1; fi

.PHONY: image-eco
image-eco: $(ECO_ROUTED_IMAGE)
