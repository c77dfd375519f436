# ------------------------------------------------------------------------------
# Makefile   Havenstone-VRS build
# ------------------------------------------------------------------------------
# All outputs go to build/. A stage runs again only when the content of its
# inputs changes: each stage has a stamp file with the sha256 sums of its
# inputs and settings, rewritten only when these differ.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth-slice synth-top equiv-slice vt-slice vt-top FORCE

BUILD  := build
LANES  := 8
PYTHON := python3

# ------------------------------------------------------------------------------
# Kit: ASAP7 at the slow corner (SS, 0.63 V, 100 C)
# ------------------------------------------------------------------------------
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   := $(FLOW_HOME)/platforms/asap7
LIB_DIR    := $(PLATFORM)/lib/NLDM
VT_FLAVORS := RVT LVT SLVT
VT_TAGS    := R L SL

# RVT first: the first library sets the units
CELL_LIBS := $(foreach vt,$(VT_FLAVORS), \
  $(foreach group,INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(addprefix $(LIB_DIR)/,fakeram_256x128.lib fakeram7_256x32.lib fakeregfile_128x64.lib)

TECH_LEF   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach tag,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS := $(addprefix $(PLATFORM)/lef/,fakeram_256x128.lef fakeram7_256x32.lef fakeregfile_128x64.lef)
RC_FILE    := $(PLATFORM)/setRC.tcl

# Cells kept out of the netlist. Flops are held to DFFHQNx1 to x3, whose scan
# twins SDFHx1 to x3 the flow swaps in, and DFFASRHQNx1, which only the
# synchronizers' asynchronous clear uses and which is never scanned. Scan flops,
# latches and the platform's smallest cells are barred too.
DONT_USE := DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
export DONT_USE

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Packages first, then the modules, each group in name order
ordered = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL  := $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))

SLICE_FILES := $(call ordered,$(COMMON_RTL) $(SLICE_RTL))
TOP_FILES   := $(call ordered,$(COMMON_RTL) $(filter %_pkg.sv,$(SLICE_RTL)) rtl/slice/vrs_slice.sv $(TOP_RTL))

include tools/tools.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(call stamp,FILES,SETTINGS) as the recipe of a stamp target
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
all: synth-slice synth-top

SLICE_SYNTH := $(BUILD)/synth/vrs_slice
TOP_SYNTH   := $(BUILD)/synth/vrs_top

synth-slice: $(SLICE_SYNTH)/synth.v $(SLICE_SYNTH)/vt.rpt
synth-top: $(TOP_SYNTH)/synth.v $(TOP_SYNTH)/vt.rpt

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_FILES) constraints/vrs_slice_func.sdc constraints/port_budget.tcl \
	  tools/synth.tcl tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS),"LANES=$(LANES)" "$(DONT_USE)" "$(SYNTH_VERSION)")

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(TOP_FILES) constraints/vrs_top_func.sdc constraints/port_budget.tcl \
	  tools/synth.tcl tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS),"$(DONT_USE)" "$(SYNTH_VERSION)")

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.sha256
	@rm -rf $(@D)/stages
	@echo "synthesis of vrs_slice (LANES=$(LANES)), log in $(@D)/synth.log"
	@$(call synthesize,vrs_slice,$(@D),$(SLICE_FILES),constraints/vrs_slice_func.sdc,LANES=$(LANES),,rst_n) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/synth.log || true

# The slices are a black box here; their views come from their own layout
$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha256
	@rm -rf $(@D)/stages
	@echo "synthesis of vrs_top, log in $(@D)/synth.log"
	@$(call synthesize,vrs_top,$(@D),$(TOP_FILES),constraints/vrs_top_func.sdc,,vrs_slice,rst_n hresetn) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/synth.log || true

$(BUILD)/synth/%/vt.rpt: $(BUILD)/synth/%/synth.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< > $@

# SLVT share against the specification's 32% of cells
vt-slice: $(SLICE_SYNTH)/synth.v
	$(PYTHON) scripts/vt_share.py --max-share 32 $<

vt-top: $(TOP_SYNTH)/synth.v
	$(PYTHON) scripts/vt_share.py --max-share 32 $<

# ------------------------------------------------------------------------------
# Equivalence of the slice's netlist with its RTL
# ------------------------------------------------------------------------------
SLICE_EQUIV := $(BUILD)/equiv/vrs_slice

equiv-slice: $(SLICE_EQUIV)/pass

$(SLICE_EQUIV)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_FILES) $(SLICE_SYNTH)/synth.v tools/equiv.yaml.in tools/tools.mk \
	  $(CELL_LIBS) $(MACRO_LIBS),"LANES=$(LANES)" "$(SYNTH_VERSION)" "$(EQUIV_VERSION)")

$(SLICE_EQUIV)/pass: $(SLICE_EQUIV)/inputs.sha256 $(SLICE_SYNTH)/synth.v
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	@echo "reference of vrs_slice (LANES=$(LANES))"
	@$(call reference,vrs_slice,$(@D)/in/ref.v,$(SLICE_FILES),LANES=$(LANES)) > $(@D)/reference.log 2>&1
	cp $(SLICE_SYNTH)/synth.v $(@D)/in/synth.v
	cp -r $(SLICE_SYNTH)/stages $(@D)/in/stages
	@$(call equivalence_job,vrs_slice,clk,$(@D)/job.yaml)
	@echo "equivalence of vrs_slice, log in $(@D)/console.log"
	@$(call equivalence,$(@D)) || { tail -n 3 $(@D)/console.log; exit 1; }
	touch $@

FORCE:

# ------------------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------------------
-include flow/flow.mk
include scripts/checks.mk
-include flow/handoff.mk
