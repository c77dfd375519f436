# ------------------------------------------------------------------------------
# flow.mk   floorplan, power grid and placement targets
# ------------------------------------------------------------------------------
# Included by the Makefile, which gives BUILD, PLATFORM, PYTHON, the synthesis
# folders, the stamp macro and FORCE. Each stage reads the database of the one
# before and writes its own .odb and .def into build/pnr/LEVEL.

ifndef PNR_VERSION
include tools/pnr.mk
endif

.PHONY: floorplan-slice place-slice views-slice floorplan-top place-top \
        pictures check-floorplan check-floorplan-bad

PNR_BUILD := $(BUILD)/pnr
SLICE_PNR := $(PNR_BUILD)/vrs_slice
TOP_PNR   := $(PNR_BUILD)/vrs_top

SLICE_SDC := constraints/vrs_slice_func.sdc
TOP_SDC   := constraints/vrs_top_func.sdc
SDC_FILES := constraints/port_budget.tcl /opt/signoff/sdc.tcl

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl)) tools/pnr.mk
SLICE_FLOW  := $(FLOW_COMMON) flow/slice/setup.tcl
TOP_FLOW    := $(FLOW_COMMON) flow/top/setup.tcl

PNR_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM) PNR_THREADS=$(PNR_THREADS)

# $(call pnr_stage,SCRIPT,LOG,VARIABLES) runs a stage and shows the log's end on failure
define pnr_stage
	@echo "$(1), log in $(2)"
	@$(PNR_ENV) STAGE_DIR=$(@D) $(3) $(call pnr,$(1)) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------
floorplan-slice: $(SLICE_PNR)/2_pdn.odb
place-slice: $(SLICE_PNR)/3_place.odb
views-slice: $(SLICE_PNR)/vrs_slice.lef

$(SLICE_PNR)/floorplan.sha256: $(SLICE_SYNTH)/synth.v FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/floorplan.tcl $(PLATFORM)/openRoad/make_tracks.tcl,"$(PNR_VERSION)")

$(SLICE_PNR)/1_floorplan.odb: $(SLICE_PNR)/floorplan.sha256
	$(call pnr_stage,flow/slice/floorplan.tcl,$(@D)/1_floorplan.log,NETLIST=$(SLICE_SYNTH)/synth.v)

$(SLICE_PNR)/pdn.sha256: $(SLICE_PNR)/1_floorplan.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/pdn.tcl,"$(PNR_VERSION)")

$(SLICE_PNR)/2_pdn.odb: $(SLICE_PNR)/pdn.sha256
	$(call pnr_stage,flow/slice/pdn.tcl,$(@D)/2_pdn.log)

$(SLICE_PNR)/place.sha256: $(SLICE_PNR)/2_pdn.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/place.tcl $(SLICE_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(SLICE_PNR)/3_place.odb: $(SLICE_PNR)/place.sha256
	$(call pnr_stage,flow/slice/place.tcl,$(@D)/3_place.log,SDC=$(SLICE_SDC))

# The slice's abstract and timing view, from constraints without drivers
$(SLICE_PNR)/views.sha256: $(SLICE_PNR)/3_place.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/views.tcl $(SLICE_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(SLICE_PNR)/vrs_slice.lef $(SLICE_PNR)/vrs_slice_SS.lib &: $(SLICE_PNR)/views.sha256
	$(call pnr_stage,flow/slice/views.tcl,$(@D)/views.log,SDC=$(SLICE_SDC) TIMING_VIEWS=1)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
floorplan-top: $(TOP_PNR)/2_pdn.odb
place-top: $(TOP_PNR)/3_place.odb

SLICE_VIEWS := $(SLICE_PNR)/vrs_slice.lef $(SLICE_PNR)/vrs_slice_SS.lib

$(TOP_PNR)/floorplan.sha256: $(TOP_SYNTH)/synth.v $(SLICE_VIEWS) FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_FLOW) flow/top/floorplan.tcl $(PLATFORM)/openRoad/make_tracks.tcl,"$(PNR_VERSION)")

$(TOP_PNR)/1_floorplan.odb: $(TOP_PNR)/floorplan.sha256
	$(call pnr_stage,flow/top/floorplan.tcl,$(@D)/1_floorplan.log,NETLIST=$(TOP_SYNTH)/synth.v SLICE_DIR=$(SLICE_PNR))

$(TOP_PNR)/pdn.sha256: $(TOP_PNR)/1_floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/pdn.tcl,"$(PNR_VERSION)")

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/pdn.sha256
	$(call pnr_stage,flow/top/pdn.tcl,$(@D)/2_pdn.log,SLICE_DIR=$(SLICE_PNR))

$(TOP_PNR)/place.sha256: $(TOP_PNR)/2_pdn.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/place.tcl $(TOP_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(TOP_PNR)/3_place.odb: $(TOP_PNR)/place.sha256
	$(call pnr_stage,flow/top/place.tcl,$(@D)/3_place.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
pictures: $(SLICE_PNR)/3_place.png $(TOP_PNR)/3_place.png

# The top's cells are below a pixel at this width, so it is drawn as density
$(TOP_PNR)/3_place.png: PICTURE_DENSITY := 1
$(SLICE_PNR)/3_place.png: PICTURE_DENSITY := 0

$(PNR_BUILD)/%/3_place.png: $(PNR_BUILD)/%/3_place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(@D)/3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_LEFS=$(SLICE_PNR)/vrs_slice.lef \
	  PICTURE_DENSITY=$(PICTURE_DENSITY) PLATFORM_DIR=$(PLATFORM) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 5 $(@D)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan and scan checks
# ------------------------------------------------------------------------------
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM)

check-floorplan: $(SLICE_PNR)/3_place.odb $(TOP_PNR)/3_place.odb
	$(CHECK_FLOORPLAN) --level slice --def $(SLICE_PNR)/3_place.def --settings flow/slice/setup.tcl
	$(CHECK_FLOORPLAN) --level top --def $(TOP_PNR)/3_place.def --settings flow/top/setup.tcl \
	  --lef $(SLICE_PNR)/vrs_slice.lef

# The bad case must fail, and for each of the faults that it holds; a DEF
# cut short must fail as unreadable
BAD_FLOORPLAN := tests/cases/floorplan_bad

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if $(CHECK_FLOORPLAN) --level slice --def $(BAD_FLOORPLAN)/slice.def \
	    --settings $(BAD_FLOORPLAN)/setup.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for fault in $$(cat $(BAD_FLOORPLAN)/expected); do \
	  grep -q "^FAIL $$fault" $(BUILD)/check_floorplan_bad.log || { echo "fault $$fault not reported"; exit 1; }; \
	done
	@if $(CHECK_FLOORPLAN) --level slice --def $(BAD_FLOORPLAN)/unreadable.def \
	    --settings flow/slice/setup.tcl > $(BUILD)/check_floorplan_unreadable.log 2>&1; then \
	  echo "check_floorplan passed an unreadable DEF"; exit 1; fi
	@grep -q "^FAIL read" $(BUILD)/check_floorplan_unreadable.log || { echo "unreadable DEF not reported"; exit 1; }
	@echo "check_floorplan failed the bad floorplan on each expected fault and the cut DEF as unreadable"
