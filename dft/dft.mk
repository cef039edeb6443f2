# ============================================================================
# dft.mk : production scan patterns and their grading
# ============================================================================

DFT_BUILD   ?= build/dft
DFT_THREADS := 8
DFT_SEED    := 1105

DFT_TOP_NETLIST ?= build/miyako_uoc_eco/final.v
DFT_WAY_NETLIST ?= build/uoc_way/final.v

DFT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
DFT_LIBERTY := $(foreach vt,RVT LVT SLVT,\
  $(DFT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(DFT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(DFT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(DFT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(DFT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
DFT_RAMS    := fakeram7_64x28=models/fakeram7_64x28.sv fakeram7_64x256=models/fakeram7_64x256.sv

dft_model = python3 dft/netlist.py $(addprefix --liberty ,$(DFT_LIBERTY)) $(addprefix --ram ,$(DFT_RAMS))

# Inputs' checksum, rewritten only when their content changes
# $(1) checksum file, $(2) inputs
define dft_checksum
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: dft-always
dft-always:

# ----------------------------------------------------------------------------
# Test models
# ----------------------------------------------------------------------------

$(DFT_BUILD)/flat/model.sum: dft/netlist.py $(DFT_TOP_NETLIST) $(DFT_WAY_NETLIST) models/fakeram7_64x28.sv \
    models/fakeram7_64x256.sv dft-always
	$(call dft_checksum,$@,$(filter-out dft-always,$^))

$(DFT_BUILD)/flat/model.txt: $(DFT_BUILD)/flat/model.sum
	$(dft_model) --top miyako_uoc --name flat --chains 72 --netlist $(DFT_TOP_NETLIST) \
	  --netlist $(DFT_WAY_NETLIST) --out $@ > $(DFT_BUILD)/flat/model.log
	cat $(DFT_BUILD)/flat/model.log

$(DFT_BUILD)/way/model.sum: dft/netlist.py $(DFT_WAY_NETLIST) models/fakeram7_64x28.sv \
    models/fakeram7_64x256.sv dft-always
	$(call dft_checksum,$@,$(filter-out dft-always,$^))

$(DFT_BUILD)/way/model.txt: $(DFT_BUILD)/way/model.sum
	$(dft_model) --top uoc_way --name way --chains 8 --netlist $(DFT_WAY_NETLIST) \
	  --out $@ > $(DFT_BUILD)/way/model.log
	cat $(DFT_BUILD)/way/model.log

.PHONY: dft-models
dft-models: $(DFT_BUILD)/flat/model.txt $(DFT_BUILD)/way/model.txt
