# ------------------------------------------------------------------------------
# handoff.mk   hand-off views and the full sign-off build
# ------------------------------------------------------------------------------
# Included by the Makefile after flow.mk.

.PHONY: views-top handoff signoff own-checks own-checks-bad vt-final vt-bad check-views check-views-bad check-sdc-read-bad

# ------------------------------------------------------------------------------
# Top abstract and timing views
# ------------------------------------------------------------------------------
TOP_CORNERS := SS FF TT

views-top: $(TOP_PNR)/vrs_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_PNR)/vrs_top_$(corner).lib)

# Every corner's slice view is a prerequisite, not only the slow one that
# the top's layout needs, so that no view of the top is written from a
# slice view of an older layout
$(TOP_PNR)/views.sha256: $(TOP_PNR)/final.odb $(foreach corner,$(TOP_CORNERS),$(SLICE_PNR)/vrs_slice_$(corner).lib) FORCE
	$(call stamp,$< $(TOP_PNR)/final.spef $(TOP_FLOW) flow/top/views.tcl $(TOP_SDC) $(SDC_FILES) \
	  $(foreach corner,$(TOP_CORNERS),$(SLICE_PNR)/vrs_slice_$(corner).lib),"$(PNR_VERSION)")

$(TOP_PNR)/vrs_top_%.lib: $(TOP_PNR)/views.sha256
	$(call pnr_stage,flow/top/views.tcl,$(@D)/views_$*.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR) TIMING_VIEWS=1 CORNER=$*)

$(TOP_PNR)/vrs_top.lef: $(TOP_PNR)/vrs_top_SS.lib

# ------------------------------------------------------------------------------
# Read-back of the abstract and timing views
# ------------------------------------------------------------------------------
# Each view is read in OpenROAD and in OpenSTA, and each corner must be
# faster than the one before it on every arc read
VIEW_CHECKS := $(BUILD)/checks/views
CHECK_VIEWS  = FLOW_DIR=$(CURDIR)/flow $(PYTHON) scripts/check_views.py \
  --layout-tool 'openroad -no_init -threads $(PNR_THREADS) -exit' --timer 'sta -no_init -exit' \
  --tech-lef $(TECH_LEF)

# $(call view_files,DIR,LEVEL) names the views and their logs
view_files = --lef $(1)/$(2).lef --lib $(foreach corner,SS TT FF,$(corner)=$(1)/$(2)_$(corner).lib) \
  --log $(foreach corner,SS TT FF,$(corner)=$(1)/views_$(corner).log)

check-views: views-slice views-top
	@mkdir -p $(VIEW_CHECKS)
	@status=0; \
	$(CHECK_VIEWS) --cell vrs_slice $(call view_files,$(SLICE_PNR),vrs_slice) --output wb_valid --input beat_valid \
	  --obstruction M1 M2 M3 M4 M5 M6 --out $(VIEW_CHECKS)/vrs_slice | tee $(VIEW_CHECKS)/vrs_slice.txt || status=1; \
	$(CHECK_VIEWS) --cell vrs_top $(call view_files,$(TOP_PNR),vrs_top) --output wb0_valid --input ret_valid \
	  --obstruction M1 M2 M3 M4 M5 M6 M7 M8 M9 --out $(VIEW_CHECKS)/vrs_top | tee $(VIEW_CHECKS)/vrs_top.txt || status=1; \
	exit $$status

# The slow view standing in for the fast one, with its log, must fail on
# speed and on the corner read; a missing abstract must fail as unreadable
VIEWS_BAD := $(BUILD)/checks/views_bad

check-views-bad: views-slice
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/case
	@cp $(SLICE_PNR)/vrs_slice.lef $(SLICE_PNR)/vrs_slice_SS.lib $(VIEWS_BAD)/case/
	@cp $(SLICE_PNR)/vrs_slice_SS.lib $(VIEWS_BAD)/case/vrs_slice_FF.lib
	@cp $(SLICE_PNR)/views_SS.log $(VIEWS_BAD)/case/views_FF.log
	@if $(CHECK_VIEWS) --cell vrs_slice --lef $(VIEWS_BAD)/case/vrs_slice.lef \
	    --lib SS=$(VIEWS_BAD)/case/vrs_slice_SS.lib FF=$(VIEWS_BAD)/case/vrs_slice_FF.lib \
	    --log FF=$(VIEWS_BAD)/case/views_FF.log --output wb_valid --input beat_valid --obstruction M1 M2 M3 M4 M5 M6 \
	    --out $(VIEWS_BAD)/slow > $(VIEWS_BAD)/slow.log 2>&1; then \
	  echo "view check passed a fast view that is the slow one"; exit 1; fi
	@for fault in 'FAIL faster_FF' 'FAIL log_FF'; do \
	  grep -q "^$$fault" $(VIEWS_BAD)/slow.log || { echo "'$$fault' not reported"; exit 1; }; \
	done
	@if $(CHECK_VIEWS) --cell vrs_slice --lef $(VIEWS_BAD)/case/missing.lef \
	    --lib SS=$(VIEWS_BAD)/case/vrs_slice_SS.lib --output wb_valid --input beat_valid --obstruction M1 \
	    --out $(VIEWS_BAD)/missing > $(VIEWS_BAD)/missing.log 2>&1; then \
	  echo "view check passed without an abstract"; exit 1; fi
	@grep -q "^FAIL read" $(VIEWS_BAD)/missing.log || { echo "missing abstract not reported"; exit 1; }
	@echo "view check failed the slow view as the fast one and the missing abstract as unreadable"

# ------------------------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------------------------
HANDOFF := $(BUILD)/handoff
MODES   := func shift

# $(call export_sdc,LEVEL,MODE,DEF,LEFS,SPEF,LIBS)
export_sdc = PLATFORM_DIR=$(PLATFORM) EXPORT_DEF=$(3) EXPORT_LEFS='$(4)' EXPORT_SPEF=$(5) EXPORT_LIBS='$(6)' \
  EXPORT_SDC=constraints/$(1)_$(2).sdc EXPORT_OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
  openroad -no_init -exit scripts/export_sdc.tcl > $(HANDOFF)/$(1)/$(1)_$(2)_sdc.log 2>&1 \
  || { tail -n 5 $(HANDOFF)/$(1)/$(1)_$(2)_sdc.log; exit 1; }

# $(call sdc_read,LEVEL,MODE,NETLIST,LIBS) reads an exported SDC back on its netlist
sdc_read = SDC_READ_TOP=$(1) SDC_READ_NETLISTS=$(3) SDC_READ_LIBS='$(CELL_LIBS) $(MACRO_LIBS) $(4)' \
  SDC_READ_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc sta -no_init -exit scripts/sdc_read.tcl \
  > $(HANDOFF)/$(1)/$(1)_$(2)_read.log 2>&1 || { tail -n 3 $(HANDOFF)/$(1)/$(1)_$(2)_read.log; exit 1; }; \
  tail -n 1 $(HANDOFF)/$(1)/$(1)_$(2)_read.log

# make handoff writes the views of both levels
handoff: gds-slice views-slice gds-top views-top check-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/vrs_slice $(HANDOFF)/vrs_top
	cp $(SLICE_PNR)/final.gds $(HANDOFF)/vrs_slice/vrs_slice.gds
	cp $(SLICE_PNR)/vrs_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_PNR)/vrs_slice_$(corner).lib) $(HANDOFF)/vrs_slice/
	cp $(SLICE_PNR)/final.v $(HANDOFF)/vrs_slice/vrs_slice.v
	cp $(SLICE_PNR)/final.spef $(HANDOFF)/vrs_slice/vrs_slice.spef
	cp $(TOP_PNR)/final.gds $(HANDOFF)/vrs_top/vrs_top.gds
	cp $(TOP_PNR)/vrs_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_PNR)/vrs_top_$(corner).lib) $(HANDOFF)/vrs_top/
	cp $(TOP_PNR)/final.v $(HANDOFF)/vrs_top/vrs_top.v
	cp $(TOP_PNR)/final.spef $(HANDOFF)/vrs_top/vrs_top.spef
	@$(foreach mode,$(MODES),$(call export_sdc,vrs_slice,$(mode),$(SLICE_PNR)/final.def,,$(SLICE_PNR)/final.spef,);)
	@$(foreach mode,$(MODES),$(call export_sdc,vrs_top,$(mode),$(TOP_PNR)/final.def,$(SLICE_PNR)/vrs_slice.lef,$(TOP_PNR)/final.spef,$(SLICE_PNR)/vrs_slice_SS.lib);)
	@$(foreach mode,$(MODES),$(call sdc_read,vrs_slice,$(mode),$(HANDOFF)/vrs_slice/vrs_slice.v,);)
	@$(foreach mode,$(MODES),$(call sdc_read,vrs_top,$(mode),$(HANDOFF)/vrs_top/vrs_top.v,$(HANDOFF)/vrs_slice/vrs_slice_SS.lib);)
	printf 'commit %s\ntree   %s\nrouter %s\n' "$$(git rev-parse HEAD)" \
	  "$$(if git diff --quiet HEAD -- . ':!build'; then echo clean; else echo modified; fi)" "$(PNR_VERSION)" \
	  > $(HANDOFF)/source.txt
	cd $(HANDOFF) && find . -type f ! -name '*.log' | sort | xargs sha256sum > ../handoff_manifest.sha256
	mv $(BUILD)/handoff_manifest.sha256 $(HANDOFF)/manifest.sha256
	@echo "hand-off views in $(HANDOFF), listed in manifest.sha256"

# An exported SDC whose first reference pin names no pin must fail, and so
# must an SDC that is missing
SDC_READ_BAD := $(BUILD)/checks/sdc_read_bad

check-sdc-read-bad:
	@mkdir -p $(SDC_READ_BAD)
	@test -f $(HANDOFF)/vrs_slice/vrs_slice_func.sdc || { echo "no hand-off SDC, run make handoff first"; exit 1; }
	@sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_flop\/CLK}]/' \
	  $(HANDOFF)/vrs_slice/vrs_slice_func.sdc > $(SDC_READ_BAD)/renamed.sdc
	@if SDC_READ_TOP=vrs_slice SDC_READ_NETLISTS=$(HANDOFF)/vrs_slice/vrs_slice.v SDC_READ_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' \
	    SDC_READ_SDC=$(SDC_READ_BAD)/renamed.sdc sta -no_init -exit scripts/sdc_read.tcl > $(SDC_READ_BAD)/renamed.log 2>&1; then \
	  echo "SDC read-back passed a reference pin that does not exist"; exit 1; fi
	@grep -q '^FAIL sdc' $(SDC_READ_BAD)/renamed.log || { echo "missing reference pin not reported"; exit 1; }
	@if SDC_READ_TOP=vrs_slice SDC_READ_NETLISTS=$(HANDOFF)/vrs_slice/vrs_slice.v SDC_READ_LIBS='$(CELL_LIBS) $(MACRO_LIBS)' \
	    SDC_READ_SDC=$(SDC_READ_BAD)/missing.sdc sta -no_init -exit scripts/sdc_read.tcl > $(SDC_READ_BAD)/missing.log 2>&1; then \
	  echo "SDC read-back passed a missing SDC"; exit 1; fi
	@grep -q '^FAIL read' $(SDC_READ_BAD)/missing.log || { echo "missing SDC not reported"; exit 1; }
	@echo "SDC read-back failed the renamed reference pin and the missing SDC"

# ------------------------------------------------------------------------------
# SLVT share of the routed netlists
# ------------------------------------------------------------------------------
SLVT_LIMIT := 32

vt-final: $(SLICE_PNR)/final.v $(TOP_PNR)/final.v
	$(PYTHON) scripts/vt_share.py --max-share $(SLVT_LIMIT) --max-placed-share $(SLVT_LIMIT) $(SLICE_PNR)/final.v
	$(PYTHON) scripts/vt_share.py --max-share $(SLVT_LIMIT) --max-placed-share $(SLVT_LIMIT) $(TOP_PNR)/final.v

# The second case is under the limit only while its fill is counted
vt-bad:
	@if $(PYTHON) scripts/vt_share.py --max-share $(SLVT_LIMIT) tests/cases/vt_share_bad/netlist.v \
	    > $(BUILD)/vt_bad.log 2>&1; then echo "SLVT share passed the bad netlist"; exit 1; fi
	@grep -q '^FAIL: SLVT share' $(BUILD)/vt_bad.log || { echo "SLVT share fault not reported"; exit 1; }
	@echo "SLVT share failed the bad netlist as expected"
	@if $(PYTHON) scripts/vt_share.py --max-share $(SLVT_LIMIT) --max-placed-share $(SLVT_LIMIT) \
	    tests/cases/vt_share_fill_bad/netlist.v > $(BUILD)/vt_fill_bad.log 2>&1; then \
	  echo "SLVT share without fill passed the bad netlist"; exit 1; fi
	@grep -q '^FAIL: SLVT share .* without fill' $(BUILD)/vt_fill_bad.log || { echo "SLVT share without fill: fault not reported"; exit 1; }
	@echo "SLVT share without fill failed the bad netlist as expected"

# ------------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ------------------------------------------------------------------------------
# The two sign-off runs go one after the other, because each needs much of
# the memory. A run's verdict is its own; the own checks then run whatever
# it gave, and the target fails if any of them fails.
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=

own-checks: check-floorplan check-scan-slice check-scan-top check-reset-slice check-reset-top \
            check-flat-timing check-clock-skew vt-final check-views check-slice-ports \
            check-bus-layout check-bus-cycles check-latency check-edge-latency

own-checks-bad: check-floorplan-bad check-scan-bad check-reset-bad check-flat-timing-bad \
                check-clock-skew-bad vt-bad check-views-bad check-slice-ports-bad check-sdc-read-bad \
                check-bus-layout-bad check-bus-cycles-bad check-bus-plan-bad check-latency-bad check-edge-latency-bad

# The slice goes first, because the top's level check reads its run.
SIGNOFF_TOP_CORES ?= $(SIGNOFF_CORES)

signoff: handoff
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/vrs_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vrs_slice > $(SIGNOFF_OUT)/vrs_slice.log 2>&1 || status=1; \
	grep '^SIGNOFF' $(SIGNOFF_OUT)/vrs_slice.log || status=1; \
	signoff run signoff/vrs_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vrs_top > $(SIGNOFF_OUT)/vrs_top.log 2>&1 || status=1; \
	grep '^SIGNOFF' $(SIGNOFF_OUT)/vrs_top.log || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-bad || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Slice port groups in each placement, flat
# ------------------------------------------------------------------------------
.PHONY: check-slice-ports check-slice-ports-bad

SLICE_PORT_CHECKS := $(BUILD)/checks/slice_ports

check-slice-ports: $(TOP_PNR)/final.v $(TOP_PNR)/final.spef $(SLICE_PNR)/final.v $(SLICE_PNR)/final.spef
	@mkdir -p $(SLICE_PORT_CHECKS)
	@test -f $(FLAT_SDC) || { echo "no hand-off SDC $(FLAT_SDC), run make handoff first"; exit 1; }
	@status=0; for corner in $(FLAT_CORNERS); do \
	  $(FLAT_ENV) $(FLAT_TOP) FLAT_BUSES=scripts/slice_ports.tcl FLAT_CORNER=$$corner \
	    FLAT_REPORT=$(SLICE_PORT_CHECKS)/top_$$corner.rpt \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(SLICE_PORT_CHECKS)/top_$$corner.log 2>&1 || status=1; \
	done; \
	$(PYTHON) scripts/slice_port_table.py --setup $(SLICE_PORT_CHECKS)/top_SS.rpt \
	  --hold $(SLICE_PORT_CHECKS)/top_FF.rpt | tee $(SLICE_PORT_CHECKS)/table.txt || status=1; \
	exit $$status

# A report with one group below zero must fail on it, and a report cut
# before its verdict must fail as unreadable
check-slice-ports-bad: check-slice-ports
	@sed -E 's/^(bus_slice2_halo_setup_ps +)[0-9.]+/\1-5.0/' $(SLICE_PORT_CHECKS)/top_SS.rpt > $(SLICE_PORT_CHECKS)/bad_SS.rpt
	@if $(PYTHON) scripts/slice_port_table.py --setup $(SLICE_PORT_CHECKS)/bad_SS.rpt \
	    --hold $(SLICE_PORT_CHECKS)/top_FF.rpt > $(SLICE_PORT_CHECKS)/bad.log 2>&1; then \
	  echo "slice port table passed a negative group"; exit 1; fi
	@grep -q '^FAIL slack u_slice2 halo setup -5.0' $(SLICE_PORT_CHECKS)/bad.log || { echo "negative group not reported"; exit 1; }
	@grep -v '^verdict' $(SLICE_PORT_CHECKS)/top_FF.rpt | head -n 20 > $(SLICE_PORT_CHECKS)/cut_FF.rpt
	@if $(PYTHON) scripts/slice_port_table.py --setup $(SLICE_PORT_CHECKS)/top_SS.rpt \
	    --hold $(SLICE_PORT_CHECKS)/cut_FF.rpt > $(SLICE_PORT_CHECKS)/cut.log 2>&1; then \
	  echo "slice port table passed a cut report"; exit 1; fi
	@grep -q '^FAIL read' $(SLICE_PORT_CHECKS)/cut.log || { echo "cut report not reported"; exit 1; }
	@echo "slice port table failed the negative group and the cut report as unreadable"

# ------------------------------------------------------------------------------
# Slice clock latency on the routed slice
# ------------------------------------------------------------------------------
.PHONY: slice-latency slice-budget

slice-latency: $(SLICE_PNR)/final.v $(SLICE_PNR)/final.spef
	@mkdir -p $(BUILD)/checks/slice_latency
	@for corner in $(FLAT_CORNERS); do \
	  FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM) LATENCY_CORNER=$$corner LATENCY_TOP=vrs_slice \
	    LATENCY_NETLIST=$(SLICE_PNR)/final.v LATENCY_SPEF=$(SLICE_PNR)/final.spef LATENCY_SDC=$(SLICE_SDC) \
	    LATENCY_REPORT=$(BUILD)/checks/slice_latency/latency_$$corner.rpt \
	    sta -no_init -exit scripts/clock_latency.tcl > $(BUILD)/checks/slice_latency/latency_$$corner.log 2>&1 \
	    || { tail -n 5 $(BUILD)/checks/slice_latency/latency_$$corner.log; exit 1; }; \
	  cat $(BUILD)/checks/slice_latency/latency_$$corner.rpt; \
	done
	@FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM) LATENCY_CORNER=SS LATENCY_TOP=vrs_slice LATENCY_DRIVERS=1 \
	  LATENCY_NETLIST=$(SLICE_PNR)/final.v LATENCY_SPEF=$(SLICE_PNR)/final.spef LATENCY_SDC=$(SLICE_SDC) \
	  LATENCY_REPORT=$(BUILD)/checks/slice_latency/latency_SS_driven.rpt \
	  sta -no_init -exit scripts/clock_latency.tcl > $(BUILD)/checks/slice_latency/latency_SS_driven.log 2>&1 \
	  || { tail -n 5 $(BUILD)/checks/slice_latency/latency_SS_driven.log; exit 1; }
	@cat $(BUILD)/checks/slice_latency/latency_SS_driven.rpt

# ------------------------------------------------------------------------------
# Slice port needs from its slow view
# ------------------------------------------------------------------------------

SLICE_PORT_GROUPS := 'job=(beat_|desc_)' 'halo=halo_' 'wb_out=wb_(valid|addr|data|strb)' 'wb_ready=wb_ready' \
  'stat=stat_' 'cfg=cfg_' 'reset=rst_n' 'scan=(scan_|test_mode)'

slice-budget: $(SLICE_PNR)/vrs_slice_SS.lib
	$(PYTHON) scripts/view_budget.py --lib $< --group $(SLICE_PORT_GROUPS)
