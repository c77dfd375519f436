# ------------------------------------------------------------------------------
# flow.mk   layout targets from floorplan to GDS and sign-off
# ------------------------------------------------------------------------------
# Included by the Makefile, which gives BUILD, PLATFORM, PYTHON, the synthesis
# folders, the stamp macro and FORCE. Each stage reads the database of the one
# before and writes its own .odb and .def into build/pnr/LEVEL.

ifndef PNR_VERSION
include tools/pnr.mk
endif

.PHONY: floorplan-slice place-slice views-slice floorplan-top place-top \
        pictures picture-units check-floorplan check-floorplan-bad

PNR_BUILD := $(BUILD)/pnr
SLICE_PNR := $(PNR_BUILD)/vrs_slice
TOP_PNR   := $(PNR_BUILD)/vrs_top

SLICE_SDC := constraints/vrs_slice_func.sdc
SLICE_CORNERS := SS FF TT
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
views-slice: $(SLICE_PNR)/vrs_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_PNR)/vrs_slice_$(corner).lib)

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

# The slice's abstract and timing views of the routed layout, from
# constraints without drivers, in a session for each corner
$(SLICE_PNR)/views.sha256: $(SLICE_PNR)/final.odb FORCE
	$(call stamp,$< $(SLICE_PNR)/final.spef $(SLICE_FLOW) flow/slice/views.tcl $(SLICE_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(SLICE_PNR)/vrs_slice_%.lib: $(SLICE_PNR)/views.sha256
	$(call pnr_stage,flow/slice/views.tcl,$(@D)/views_$*.log,SDC=$(SLICE_SDC) TIMING_VIEWS=1 CORNER=$*)

$(SLICE_PNR)/vrs_slice.lef: $(SLICE_PNR)/vrs_slice_SS.lib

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
pictures: $(SLICE_PNR)/3_place.png $(SLICE_PNR)/final.png $(TOP_PNR)/3_place.png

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
	  --lef $(SLICE_PNR)/vrs_slice.lef \
	  --unscanned 'u_core_reset.stage*' 'u_fabric_core_reset.stage*' 'u_crossing_reset.stage*'

# The bad cases must fail, and for each of the faults that they hold; a DEF
# cut short must fail as unreadable. The top's case has the return pins and
# a skid buffer entry where release 1.0 placed them.
BAD_FLOORPLAN := tests/cases/floorplan_bad

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if $(CHECK_FLOORPLAN) --level top --def $(BAD_FLOORPLAN)/top.def --settings flow/top/setup.tcl \
	    --lef $(SLICE_PNR)/vrs_slice.lef > $(BUILD)/check_floorplan_bad_top.log 2>&1; then \
	  echo "check_floorplan passed a bad top"; exit 1; fi
	@for fault in $$(cat $(BAD_FLOORPLAN)/expected_top); do \
	  grep -q "^FAIL $$fault" $(BUILD)/check_floorplan_bad_top.log || { echo "fault $$fault not reported"; exit 1; }; \
	done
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
	@echo "check_floorplan failed the bad slice and top on each expected fault and the cut DEF as unreadable"

# ------------------------------------------------------------------------------
# Slice: clock tree, routing and final layout
# ------------------------------------------------------------------------------
.PHONY: cts-slice grt-slice route-slice final-slice gds-slice signoff-slice

cts-slice: $(SLICE_PNR)/4_cts.odb

$(SLICE_PNR)/cts.sha256: $(SLICE_PNR)/3_place.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/clock.tcl $(SLICE_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(SLICE_PNR)/4_cts.odb: $(SLICE_PNR)/cts.sha256
	$(call pnr_stage,flow/slice/clock.tcl,$(@D)/4_cts.log,SDC=$(SLICE_SDC))

# Global route and repair, judged before the detailed route starts
grt-slice: $(SLICE_PNR)/5_1_grt.odb
route-slice: $(SLICE_PNR)/5_2_route.odb

$(SLICE_PNR)/grt.sha256: $(SLICE_PNR)/4_cts.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/route.tcl $(SLICE_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(SLICE_PNR)/5_1_grt.odb: $(SLICE_PNR)/grt.sha256
	$(call pnr_stage,flow/slice/route.tcl,$(@D)/5_1_grt.log,SDC=$(SLICE_SDC) ROUTE_STEP=global)

$(SLICE_PNR)/route.sha256: $(SLICE_PNR)/5_1_grt.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/route.tcl $(SLICE_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(SLICE_PNR)/5_2_route.odb: $(SLICE_PNR)/route.sha256
	$(call pnr_stage,flow/slice/route.tcl,$(@D)/5_2_route.log,SDC=$(SLICE_SDC) ROUTE_STEP=detail)

final-slice: $(SLICE_PNR)/final.odb

$(SLICE_PNR)/final.sha256: $(SLICE_PNR)/5_2_route.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/finish.tcl $(SLICE_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(SLICE_PNR)/final.odb $(SLICE_PNR)/final.def $(SLICE_PNR)/final.spef &: $(SLICE_PNR)/final.sha256
	$(call pnr_stage,flow/slice/finish.tcl,$(@D)/final.log,SDC=$(SLICE_SDC))

# ------------------------------------------------------------------------------
# Slice GDS
# ------------------------------------------------------------------------------
# KLayout streams the DEF with the platform's layer map and merges the cells'
# layouts as instances. Its technology file names the LEFs relative to the
# DEF's folder, so a copy is made there. The SRAMs and register files have
# no layout in the kit and stay empty.
KIT_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

gds-slice: $(SLICE_PNR)/final.gds

$(SLICE_PNR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(SLICE_PNR)/final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(@D)

$(SLICE_PNR)/final.gds: $(SLICE_PNR)/final.def $(SLICE_PNR)/klayout.lyt $(KIT_GDS)
	@echo "GDS of vrs_slice, log in $(@D)/gds.log"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vrs_slice -rd in_def=$< \
	  -rd in_files='$(KIT_GDS)' -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

$(SLICE_PNR)/final.png: $(SLICE_PNR)/final.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_DENSITY=0 \
	  PLATFORM_DIR=$(PLATFORM) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(@D)/final_picture.log 2>&1 || { tail -n 5 $(@D)/final_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Slice sign-off
# ------------------------------------------------------------------------------
# One whole run at a time: it takes about 20 minutes and much of the memory
signoff-slice: $(SLICE_PNR)/final.def $(SLICE_PNR)/final.gds
	signoff run signoff/vrs_slice.toml --out $(BUILD)/signoff/vrs_slice

# ------------------------------------------------------------------------------
# Top: clock tree, routing and final layout
# ------------------------------------------------------------------------------
.PHONY: cts-top grt-top route-top eco-top final-top gds-top signoff-top-timing

# The top's own procedures; the slice's stamps leave them out
TOP_COMMON := flow/common/blocks.tcl flow/common/chains.tcl flow/common/tree.tcl
SLICE_FLOW := $(filter-out $(TOP_COMMON),$(SLICE_FLOW))

# The tree is balanced with the slice's latency from its slow-corner view,
# and the top's chains report takes the slice's chains from the slice's own
TOP_SLICE_INPUTS := $(SLICE_PNR)/vrs_slice_SS.lib $(SLICE_PNR)/reports/4_cts_scan_chains.rpt

cts-top: $(TOP_PNR)/4_cts.odb

$(TOP_PNR)/cts.sha256: $(TOP_PNR)/3_place.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(TOP_SLICE_INPUTS) flow/top/clock.tcl $(TOP_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(TOP_PNR)/4_cts.odb: $(TOP_PNR)/cts.sha256
	$(call pnr_stage,flow/top/clock.tcl,$(@D)/4_cts.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR))

# Global route and repair, judged before the detailed route starts
grt-top: $(TOP_PNR)/5_1_grt.odb
route-top: $(TOP_PNR)/5_2_route.odb

$(TOP_PNR)/grt.sha256: $(TOP_PNR)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/route.tcl $(TOP_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(TOP_PNR)/5_1_grt.odb: $(TOP_PNR)/grt.sha256
	$(call pnr_stage,flow/top/route.tcl,$(@D)/5_1_grt.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR) ROUTE_STEP=global)

$(TOP_PNR)/route.sha256: $(TOP_PNR)/5_1_grt.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/route.tcl $(TOP_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(TOP_PNR)/5_2_route.odb: $(TOP_PNR)/route.sha256
	$(call pnr_stage,flow/top/route.tcl,$(@D)/5_2_route.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR) ROUTE_STEP=detail)

# Setup repair on the detailed route
eco-top: $(TOP_PNR)/5_3_eco.odb

$(TOP_PNR)/eco.sha256: $(TOP_PNR)/5_2_route.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/eco.tcl $(TOP_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(TOP_PNR)/5_3_eco.odb: $(TOP_PNR)/eco.sha256
	$(call pnr_stage,flow/top/eco.tcl,$(@D)/5_3_eco.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR))

final-top: $(TOP_PNR)/final.odb

$(TOP_PNR)/final.sha256: $(TOP_PNR)/5_3_eco.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/finish.tcl $(TOP_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(TOP_PNR)/final.odb $(TOP_PNR)/final.def $(TOP_PNR)/final.v $(TOP_PNR)/final.spef &: $(TOP_PNR)/final.sha256
	$(call pnr_stage,flow/top/finish.tcl,$(@D)/final.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR))

# ------------------------------------------------------------------------------
# Top GDS and picture
# ------------------------------------------------------------------------------
# The slices' own GDS is merged with the cells' layouts. Cells that both
# files hold take the shapes of both, which are the same.
gds-top: $(TOP_PNR)/final.gds $(TOP_PNR)/final.png

$(TOP_PNR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(TOP_PNR)/final.def $(SLICE_PNR)/vrs_slice.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_PNR)/vrs_slice.lef --reference-dir $(@D)

$(TOP_PNR)/final.gds: $(TOP_PNR)/final.def $(TOP_PNR)/klayout.lyt $(KIT_GDS) $(SLICE_PNR)/final.gds
	@echo "GDS of vrs_top, log in $(@D)/gds.log"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vrs_top -rd in_def=$< \
	  -rd in_files='$(KIT_GDS) $(SLICE_PNR)/final.gds' -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

$(TOP_PNR)/final.png: $(TOP_PNR)/final.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_LEFS=$(SLICE_PNR)/vrs_slice.lef \
	  PICTURE_DENSITY=0 PLATFORM_DIR=$(PLATFORM) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(@D)/final_picture.log 2>&1 || { tail -n 5 $(@D)/final_picture.log; exit 1; }

# The routed top's placement with each unit's cells in its own colour. Cells
# that feed more than one unit, such as the clock tree, stay grey.
UNIT_GROUPS := u_scoreboard u_halo u_return u_launch u_station* u_rate_reader {u_regs* u_scan_ports *reset}
UNIT_LEGEND := scoreboard {halo buffer} {return station} {launch unit} {write-back stations} {rate reader} \
               {register port, resets, scan}

picture-units: $(TOP_PNR)/units.png

$(TOP_PNR)/units.tsv: $(TOP_PNR)/final.v scripts/unit_cells.py
	$(PYTHON) scripts/unit_cells.py --cell-units $@ $< > $(@D)/units.rpt

$(TOP_PNR)/units.png: $(TOP_PNR)/final.def $(TOP_PNR)/units.tsv scripts/layout_picture.tcl
	PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_LEFS=$(SLICE_PNR)/vrs_slice.lef \
	  PICTURE_UNITS=$(@D)/units.tsv PICTURE_GROUPS='$(UNIT_GROUPS)' PICTURE_LEGEND='$(UNIT_LEGEND)' \
	  PLATFORM_DIR=$(PLATFORM) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit scripts/layout_picture.tcl > $(@D)/units_picture.log 2>&1 \
	  || { tail -n 5 $(@D)/units_picture.log; exit 1; }
	@test -s $@ || { echo "no picture in $@"; exit 1; }

# ------------------------------------------------------------------------------
# Top sign-off, timing and electrical checks only
# ------------------------------------------------------------------------------
signoff-top-timing: $(TOP_PNR)/final.def $(TOP_PNR)/final.gds
	signoff run signoff/vrs_top.toml --only slack,electrical --out $(BUILD)/signoff/vrs_top-timing

# ------------------------------------------------------------------------------
# Flat timing and clock skew across both levels
# ------------------------------------------------------------------------------
# Each corner is timed in a session of its own, so that no view or delay
# of one corner leaks into the other. The top's constraints are the hand-off
# SDC, whose port budgets name the reference register that integration is
# given. Read from the source SDC, the budgets would count from the register
# nearest the mean over both levels' registers, a later one than the top's.
.PHONY: check-flat-timing check-clock-skew check-flat-timing-bad check-clock-skew-bad

FLAT_TIMER    = $(call pnr,)
FLAT_CORNERS := SS FF
FLAT_ENV      = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM) FLAT_BLOCK=vrs_slice
FLAT_TOP      = FLAT_TOP=vrs_top FLAT_NETLISTS='$(TOP_PNR)/final.v $(SLICE_PNR)/final.v' \
  FLAT_TOP_SPEF=$(TOP_PNR)/final.spef FLAT_BLOCK_SPEF=$(SLICE_PNR)/final.spef FLAT_SDC=$(FLAT_SDC) \
  FLAT_BUSES=scripts/buses.tcl
FLAT_SDC     := $(BUILD)/handoff/vrs_top/vrs_top_func.sdc
FLAT_CHECKS  := $(BUILD)/checks/flat_timing

SKEW_LIMIT_PS      := 100
INSERTION_LIMIT_PS := 595
CLOCK_SKEW = $(PYTHON) scripts/clock_skew.py --tool '$(FLAT_TIMER)' --script scripts/flat_timing.tcl \
  --clock clk --corner $(FLAT_CORNERS) --skew-limit $(SKEW_LIMIT_PS) --insertion-limit $(INSERTION_LIMIT_PS)

check-flat-timing: $(TOP_PNR)/final.v $(TOP_PNR)/final.spef $(SLICE_PNR)/final.v $(SLICE_PNR)/final.spef
	@mkdir -p $(FLAT_CHECKS)
	@test -f $(FLAT_SDC) || { echo "no hand-off SDC $(FLAT_SDC), run make handoff first"; exit 1; }
	@status=0; for corner in $(FLAT_CORNERS); do \
	  $(FLAT_ENV) $(FLAT_TOP) FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_CHECKS)/top_$$corner.rpt \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_CHECKS)/top_$$corner.log 2>&1 || status=1; \
	  grep -q '^verdict ' $(FLAT_CHECKS)/top_$$corner.rpt 2>/dev/null || { echo "flat timing at $$corner did not finish"; status=1; }; \
	  cat $(FLAT_CHECKS)/top_$$corner.rpt 2>/dev/null; \
	done; exit $$status

check-clock-skew: $(TOP_PNR)/final.v $(TOP_PNR)/final.spef $(SLICE_PNR)/final.v $(SLICE_PNR)/final.spef
	@mkdir -p $(BUILD)/checks/clock_skew
	$(FLAT_ENV) $(CLOCK_SKEW) --top vrs_top --netlist $(TOP_PNR)/final.v $(SLICE_PNR)/final.v \
	  --block vrs_slice --block-spef $(SLICE_PNR)/final.spef --top-spef $(TOP_PNR)/final.spef \
	  --sdc $(TOP_SDC) --out $(BUILD)/checks/clock_skew | tee $(BUILD)/checks/clock_skew/check.log

# The bad case has a block clocked eight buffers late behind a long input
# path. Each check must fail on it with the faults that the case lists, and
# flat timing must also fail, as unreadable, on a parasitics file that is
# missing.
FLAT_BAD := tests/cases/flat_clock_bad
FLAT_BAD_ENV = $(FLAT_ENV) FLAT_BLOCK=case_block FLAT_TOP=case_top \
  FLAT_NETLISTS='$(FLAT_BAD)/top.v $(FLAT_BAD)/block.v' FLAT_TOP_SPEF=$(FLAT_BAD)/top.spef FLAT_SDC=$(FLAT_BAD)/case.sdc \
  FLAT_BUSES=$(FLAT_BAD)/buses.tcl

check-flat-timing-bad:
	@mkdir -p $(FLAT_CHECKS)
	@if $(FLAT_BAD_ENV) FLAT_BLOCK_SPEF=$(FLAT_BAD)/block.spef FLAT_CORNER=SS FLAT_REPORT=$(FLAT_CHECKS)/bad.rpt \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_CHECKS)/bad.log 2>&1; then \
	  echo "flat timing passed the bad case"; exit 1; fi
	@while read -r fault; do \
	  grep -qF "$$fault" $(FLAT_CHECKS)/bad.log || { echo "'$$fault' not reported"; exit 1; }; \
	done < $(FLAT_BAD)/flat_expected
	@if $(FLAT_BAD_ENV) FLAT_BLOCK_SPEF=$(FLAT_BAD)/missing.spef FLAT_CORNER=SS FLAT_REPORT=$(FLAT_CHECKS)/missing.rpt \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_CHECKS)/missing.log 2>&1; then \
	  echo "flat timing passed without the block's parasitics"; exit 1; fi
	@grep -q "^FAIL read" $(FLAT_CHECKS)/missing.log || { echo "missing parasitics not reported"; exit 1; }
	@echo "flat timing failed the bad case on each expected fault and the missing parasitics as unreadable"

check-clock-skew-bad:
	@mkdir -p $(BUILD)/checks/clock_skew_bad
	@if $(FLAT_ENV) $(CLOCK_SKEW) --top case_top --netlist $(FLAT_BAD)/top.v $(FLAT_BAD)/block.v \
	    --block case_block --block-spef $(FLAT_BAD)/block.spef --top-spef $(FLAT_BAD)/top.spef \
	    --sdc $(FLAT_BAD)/case.sdc --out $(BUILD)/checks/clock_skew_bad > $(BUILD)/checks/clock_skew_bad/check.log 2>&1; then \
	  echo "clock skew passed the bad case"; exit 1; fi
	@while read -r fault; do \
	  grep -qF "$$fault" $(BUILD)/checks/clock_skew_bad/check.log || { echo "'$$fault' not reported"; exit 1; }; \
	done < $(FLAT_BAD)/skew_expected
	@if $(FLAT_ENV) $(CLOCK_SKEW) --top case_top --netlist $(FLAT_BAD)/top.v $(FLAT_BAD)/block.v \
	    --block case_block --block-spef $(FLAT_BAD)/missing.spef --top-spef $(FLAT_BAD)/top.spef \
	    --sdc $(FLAT_BAD)/case.sdc --out $(BUILD)/checks/clock_skew_missing > $(BUILD)/checks/clock_skew_bad/missing.log 2>&1; then \
	  echo "clock skew passed without the block's parasitics"; exit 1; fi
	@grep -q "^FAIL run_SS" $(BUILD)/checks/clock_skew_bad/missing.log || { echo "missing parasitics not reported"; exit 1; }
	@echo "clock skew failed the bad case on each expected fault and the missing parasitics as a run that stopped"

# ------------------------------------------------------------------------------
# Layers, repeaters and slice crossings of the top's buses
# ------------------------------------------------------------------------------
.PHONY: check-bus-layout check-bus-layout-bad

BUS_LAYOUT_DEF ?= $(TOP_PNR)/final.def
BUS_NAMES := return job0 job1 job2 job3 "wb0 slice" "wb1 slice" "wb2 slice" "wb3 slice" \
  "wb0 pins" "wb1 pins" "wb2 pins" "wb3 pins" rate
BUS_LAYOUT = $(PYTHON) scripts/bus_layout.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-bus-layout: $(BUS_LAYOUT_DEF) $(SLICE_PNR)/vrs_slice.lef
	@mkdir -p $(BUILD)/checks/bus_layout
	$(BUS_LAYOUT) $(SLICE_PNR)/vrs_slice.lef --def $(BUS_LAYOUT_DEF) --buses $(BUS_NAMES) \
	  | tee $(BUILD)/checks/bus_layout/check.log

# A small top with a wire across its block must fail on the crossing, and
# the same DEF cut short must fail as unreadable
BUS_LAYOUT_BAD := tests/cases/feedthrough_bad

check-bus-layout-bad:
	@mkdir -p $(BUILD)/checks/bus_layout_bad
	@if $(BUS_LAYOUT) $(BUS_LAYOUT_BAD)/block.lef --block case_block --def $(BUS_LAYOUT_BAD)/top.def \
	    --buses "wb0 slice" > $(BUILD)/checks/bus_layout_bad/check.log 2>&1; then \
	  echo "bus layout check passed the bad case"; exit 1; fi
	@while read -r fault; do \
	  grep -qF "$$fault" $(BUILD)/checks/bus_layout_bad/check.log || { echo "'$$fault' not reported"; exit 1; }; \
	done < $(BUS_LAYOUT_BAD)/expected
	@if $(BUS_LAYOUT) $(BUS_LAYOUT_BAD)/block.lef --block case_block --def $(BUS_LAYOUT_BAD)/unreadable.def \
	    --buses "wb0 slice" > $(BUILD)/checks/bus_layout_bad/unreadable.log 2>&1; then \
	  echo "bus layout check passed a DEF cut short"; exit 1; fi
	@grep -q "^FAIL read" $(BUILD)/checks/bus_layout_bad/unreadable.log || { echo "cut DEF not reported"; exit 1; }
	@echo "bus layout check failed the bad case on each expected fault and the cut DEF as unreadable"

# ------------------------------------------------------------------------------
# Bump feed points of the routed top grid, copied into its sign-off file
# ------------------------------------------------------------------------------
.PHONY: power-sources
power-sources: $(TOP_PNR)/final.gds
	$(PYTHON) scripts/power_sources.py $(TOP_PNR)/reports/power_sources.toml signoff/vrs_top.toml

# ------------------------------------------------------------------------------
# Hold and repair buffers of the top
# ------------------------------------------------------------------------------
# Hold buffers by class on the final layout, the hold slack that the
# global route's estimate gives against extraction on the netlist of the
# detailed route, and the clock arrivals that the tree's stage estimates
# against the final extraction
.PHONY: report-hold-buffers report-repair-buffers

HOLD_TABLES := $(BUILD)/checks/hold_buffers
HOLD_PATHS   = $(PNR_ENV) SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR) $(call pnr,scripts/hold_paths.tcl)

report-hold-buffers: $(TOP_PNR)/final.odb $(TOP_PNR)/final.spef $(TOP_PNR)/5_2_route.odb $(TOP_PNR)/5_2_route.spef \
                     $(TOP_PNR)/4_cts.odb
	@mkdir -p $(HOLD_TABLES)
	@for run in "final extracted final" "5_2_route extracted route_extracted" "5_2_route global route_global" \
	            "4_cts placement tree"; do \
	  set -- $$run; \
	  HOLD_DB=$(TOP_PNR)/$$1.odb HOLD_PARASITICS=$$2 HOLD_SPEF=$(TOP_PNR)/$$1.spef HOLD_OUT=$(HOLD_TABLES)/$$3 \
	    $(HOLD_PATHS) > $(HOLD_TABLES)/$$3.log 2>&1 || { tail -n 5 $(HOLD_TABLES)/$$3.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_classes.py --tables $(HOLD_TABLES)/final \
	  --compare $(HOLD_TABLES)/route_global/endpoints.tsv $(HOLD_TABLES)/route_extracted/endpoints.tsv "global route" \
	  --clocks $(HOLD_TABLES)/tree/clocks.tsv $(HOLD_TABLES)/final/clocks.tsv "tree stage" \
	  | tee $(HOLD_TABLES)/classes.rpt

report-repair-buffers: $(TOP_PNR)/final.def $(SLICE_PNR)/vrs_slice.lef
	@mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/repair_buffers.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_PNR)/vrs_slice.lef \
	  --def $(TOP_PNR)/final.def | tee $(BUILD)/checks/repair_buffers.rpt
