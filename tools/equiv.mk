# ============================================================================
# equiv.mk : eqcheck of the last layout netlists against the RTL
# ============================================================================

EQUIV_BUILD := build/equiv
EQUIV_WALL  ?= 1800
EQUIV_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

EQUIV_LIBERTY := $(foreach vt,RVT LVT SLVT, \
                   $(EQUIV_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(EQUIV_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                 $(EQUIV_LIBS)/fakeram7_64x256.lib $(EQUIV_LIBS)/fakeram7_64x28.lib
EQUIV_LIBERTY_COPIES = $(patsubst %.gz,%,$(notdir $(EQUIV_LIBERTY)))

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

# The RTL and the stages must be those of the synthesis behind the netlist.
EQUIV_WAY_NETLIST ?= build/uoc_way/final.v
EQUIV_WAY_STAGES  ?= build/uoc_way/stages
EQUIV_WAY_RTL     ?= $(WAY_RTL)

# The top's last netlist is the routed one, as its flow writes it with fill.
# It is laid out from other sources and patched on the routed database
# (flow/miyako_uoc.mk), and the stages of the synthesis of rtl/ guide its
# proof against rtl/: with the stages of its own synthesis the checker
# found no relation between the TAP's registers (exit 2).
EQUIV_TOP_NETLIST ?= build/miyako_uoc/final.v
EQUIV_TOP_STAGES  ?= build/miyako_uoc/stages
EQUIV_TOP_RTL     ?= $(TOP_RTL)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs in in/ below it.
# Scan outputs leave both designs, and scan_en (test_mode at the top) is
# held low, so the chains and lockup latches are not compared.
# $(1) level, $(2) netlist, $(3) stages, $(4) RTL, $(5) reference options,
# $(6) job substitutions
define equiv_check
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in/lib

	# Libraries and netlist
	for library in $(EQUIV_LIBERTY); do \
	  zcat -f $$library > $(EQUIV_BUILD)/$(1)/in/lib/$$(basename $$library .gz); \
	done
	tclsh tools/equiv/netlist.tcl $(2) $(EQUIV_BUILD)/$(1)/in/net.v scan_out
	cp -r $(3) $(EQUIV_BUILD)/$(1)/in/stages

	# Reference
	$(SYNTH) ref --top $(1) $(5) --ignore-assertions --remove-port scan_out \
	  $(addprefix --lib $(EQUIV_BUILD)/$(1)/in/lib/,$(EQUIV_LIBERTY_COPIES)) \
	  --findings $(EQUIV_BUILD)/$(1)/in/ref.findings -o $(EQUIV_BUILD)/$(1)/in/ref.v $(4) \
	  > $(EQUIV_BUILD)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/ref.log; exit 1; }

	# Job
	sed -e "s|@LIBERTY@|[$(subst $(eval) ,$(comma) ,$(EQUIV_LIBERTY_COPIES:%='in/lib/%'))]|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" $(6) \
	    tools/equiv/$(1).yaml > $(EQUIV_BUILD)/$(1)/job.yaml

	# Only exit 0 is a proof
	cd $$(realpath $(EQUIV_BUILD)/$(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -15 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1): exit $$status"; exit 1; fi
endef

comma := ,

.PHONY: equiv equiv-way equiv-top

equiv: equiv-way equiv-top

equiv-way: $(EQUIV_WAY_NETLIST) $(EQUIV_WAY_STAGES)
	$(call equiv_check,uoc_way,$(EQUIV_WAY_NETLIST),$(EQUIV_WAY_STAGES),$(EQUIV_WAY_RTL))

equiv-top: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_STAGES)
	$(call equiv_check,miyako_uoc,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_STAGES),$(EQUIV_TOP_RTL),\
	  --blackbox uoc_way -G WAYS=$(WAYS))
