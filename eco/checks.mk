# ------------------------------------------------------------------------------
# checks.mk   ECO 1: own checks and hand-off views of the ECO's top
# ------------------------------------------------------------------------------
# No longer included by the Makefile. It runs at commit 1f43863 (release
# 2.1), where the Makefile includes it after eco.mk. The same checks as
# release 2.0's, with the ECO's layout, netlist and parasitics, the patched
# design and bench, and release 2.0's slice. Results go to build/eco/checks.

.PHONY: eco-own-checks eco-check-floorplan eco-check-scan eco-check-reset eco-check-flat-timing \
        eco-check-clock-skew eco-vt-final eco-views eco-check-views eco-check-bus-layout \
        eco-check-bus-cycles eco-check-latency eco-check-edge-latency eco-handoff eco-own-checks-bad

ECO_CHECKS := $(ECO_BUILD)/checks
ECO_DESIGN_JSON := designs/vrs_top_eco1.json

eco-own-checks: eco-check-floorplan eco-check-scan eco-check-reset eco-check-flat-timing \
                eco-check-clock-skew eco-vt-final eco-check-views eco-check-bus-layout \
                eco-check-bus-cycles eco-check-latency eco-check-edge-latency check-eco-netlist

eco-own-checks-bad: eco-check-floorplan-bad check-eco-netlist

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The floorplan check reads the final layout, since the ECO has no
# placement stage of its own. The ECO's three new flops stay off the scan
# chains, so that release 2.0's chains, their lengths and their test
# patterns stay as they are. The two stages that delay hresetn take a
# reset pin as data, as the reset synchronizers do, which stay off the
# chains too. The performed flag is one flop whose faults the scan test
# therefore does not reach; this is listed as open.
ECO_UNSCANNED := 'u_regs.hresetn_delay*' 'u_regs_core.xack_performed*'

eco-check-floorplan: $(ECO_PNR)/final.def
	$(CHECK_FLOORPLAN) --level top --def $(ECO_PNR)/final.def --settings flow/top/setup.tcl \
	  --lef $(SLICE_PNR)/vrs_slice.lef --unscanned $(ECO_UNSCANNED)

eco-check-bus-layout: $(ECO_PNR)/final.def $(SLICE_PNR)/vrs_slice.lef
	@mkdir -p $(ECO_CHECKS)/bus_layout
	$(BUS_LAYOUT) $(SLICE_PNR)/vrs_slice.lef --def $(ECO_PNR)/final.def --buses $(BUS_NAMES) \
	  | tee $(ECO_CHECKS)/bus_layout/check.log

eco-vt-final: $(ECO_PNR)/final.v
	$(PYTHON) scripts/vt_share.py --max-share $(SLVT_LIMIT) --max-placed-share $(SLVT_LIMIT) $(ECO_PNR)/final.v

# The chains are release 2.0's: the ECO leaves them as they are
eco-check-scan: $(ECO_PNR)/final.v
	@mkdir -p $(ECO_CHECKS)/scan_top
	$(SCAN_SHIFT) --top vrs_top --clock clk --clock hclk --hold rst_n=1 --hold hresetn=1 \
	  --netlist $(ECO_PNR)/final.v $(SLICE_PNR)/final.v --report $(TOP_PNR)/reports/4_cts_scan_chains.rpt \
	  --out $(ECO_CHECKS)/scan_top | tee $(ECO_CHECKS)/scan_top/check.log

# ------------------------------------------------------------------------------
# Timing across both levels
# ------------------------------------------------------------------------------
ECO_FLAT_TOP = FLAT_TOP=vrs_top FLAT_NETLISTS='$(ECO_PNR)/final.v $(SLICE_PNR)/final.v' \
  FLAT_TOP_SPEF=$(ECO_PNR)/final.spef FLAT_BLOCK_SPEF=$(SLICE_PNR)/final.spef FLAT_SDC=$(TOP_SDC) \
  FLAT_BUSES=scripts/buses.tcl

eco-check-flat-timing: $(ECO_PNR)/final.v $(ECO_PNR)/final.spef $(SLICE_PNR)/final.v $(SLICE_PNR)/final.spef
	@mkdir -p $(ECO_CHECKS)/flat_timing
	@status=0; for corner in $(FLAT_CORNERS); do \
	  $(FLAT_ENV) $(ECO_FLAT_TOP) FLAT_CORNER=$$corner FLAT_REPORT=$(ECO_CHECKS)/flat_timing/top_$$corner.rpt \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(ECO_CHECKS)/flat_timing/top_$$corner.log 2>&1 || status=1; \
	  grep -q '^verdict ' $(ECO_CHECKS)/flat_timing/top_$$corner.rpt 2>/dev/null \
	    || { echo "flat timing at $$corner did not finish"; status=1; }; \
	  cat $(ECO_CHECKS)/flat_timing/top_$$corner.rpt 2>/dev/null; \
	done; exit $$status

eco-check-clock-skew: $(ECO_PNR)/final.v $(ECO_PNR)/final.spef $(SLICE_PNR)/final.v $(SLICE_PNR)/final.spef
	@mkdir -p $(ECO_CHECKS)/clock_skew
	$(FLAT_ENV) $(CLOCK_SKEW) --top vrs_top --netlist $(ECO_PNR)/final.v $(SLICE_PNR)/final.v \
	  --block vrs_slice --block-spef $(SLICE_PNR)/final.spef --top-spef $(ECO_PNR)/final.spef \
	  --sdc $(TOP_SDC) --out $(ECO_CHECKS)/clock_skew | tee $(ECO_CHECKS)/clock_skew/check.log

# ------------------------------------------------------------------------------
# Simulation of the patched design
# ------------------------------------------------------------------------------
ECO_RESET_TOP = --top vrs_top --clock clk --clock hclk --reset rst_n --reset hresetn \
  --design $(ECO_DESIGN_JSON) --controls ret_ready launch_valid rimg_arvalid rimg_rready \
  wb0_valid wb1_valid wb2_valid wb3_valid ahb_hreadyout ahb_hresp

eco-check-reset: $(ECO_SRC)/applied $(ECO_PNR)/final.v
	@mkdir -p $(ECO_CHECKS)/reset_top_rtl $(ECO_CHECKS)/reset_top_netlist
	$(RESET_CHECK) $(ECO_RESET_TOP) --models $(MACRO_MODELS) $(CLOCK_MODELS) \
	  --out $(ECO_CHECKS)/reset_top_rtl | tee $(ECO_CHECKS)/reset_top_rtl/check.log
	$(RESET_CHECK) $(ECO_RESET_TOP) --models $(MACRO_MODELS) \
	  --netlist $(ECO_PNR)/final.v $(SLICE_PNR)/final.v \
	  --out $(ECO_CHECKS)/reset_top_netlist | tee $(ECO_CHECKS)/reset_top_netlist/check.log

ECO_BUS_RUNS = $(PYTHON) scripts/bus_cycles.py --simulate '$(SIMULATE)' --design $(ECO_DESIGN_JSON) \
  --models $(MACRO_MODELS) $(CLOCK_MODELS) --plan $(BUS_PLAN) --queued return

eco-check-bus-cycles: $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECKS)/bus_cycles
	$(ECO_BUS_RUNS) --probe tests/probe/vrs_bus_probe.sv --out $(ECO_CHECKS)/bus_cycles \
	  | tee $(ECO_CHECKS)/bus_cycles/check.log

eco-check-latency: $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECKS)/latency
	$(ECO_BUS_RUNS) --probe tests/probe/vrs_bus_probe.sv tests/probe/vrs_edge_probe.sv --edge \
	  --latency-limit $(LATENCY_LIMITS) --out $(ECO_CHECKS)/latency | tee $(ECO_CHECKS)/latency/check.log

eco-check-edge-latency: $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECKS)/edge_latency
	$(PYTHON) scripts/edge_latency.py --simulate '$(SIMULATE)' --design $(ECO_DESIGN_JSON) \
	  --probe tests/probe/vrs_edge_probe.sv --models $(MACRO_MODELS) $(CLOCK_MODELS) \
	  --out $(ECO_CHECKS)/edge_latency | tee $(ECO_CHECKS)/edge_latency/check.log

# ------------------------------------------------------------------------------
# Views and hand-off
# ------------------------------------------------------------------------------
eco-views: $(ECO_PNR)/vrs_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO_PNR)/vrs_top_$(corner).lib)

$(ECO_PNR)/views.sha256: $(ECO_PNR)/final.odb $(foreach corner,$(TOP_CORNERS),$(SLICE_PNR)/vrs_slice_$(corner).lib) FORCE
	$(call stamp,$< $(ECO_PNR)/final.spef $(TOP_FLOW) flow/top/views.tcl $(TOP_SDC) $(SDC_FILES) \
	  $(foreach corner,$(TOP_CORNERS),$(SLICE_PNR)/vrs_slice_$(corner).lib),"$(PNR_VERSION)")

$(ECO_PNR)/vrs_top_%.lib: $(ECO_PNR)/views.sha256
	$(call pnr_stage,flow/top/views.tcl,$(@D)/views_$*.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR) TIMING_VIEWS=1 CORNER=$*)

$(ECO_PNR)/vrs_top.lef: $(ECO_PNR)/vrs_top_SS.lib

eco-check-views: eco-views
	@mkdir -p $(ECO_CHECKS)/views
	$(CHECK_VIEWS) --cell vrs_top $(call view_files,$(ECO_PNR),vrs_top) --output wb0_valid --input ret_valid \
	  --obstruction M1 M2 M3 M4 M5 M6 M7 M8 M9 --out $(ECO_CHECKS)/views/vrs_top | tee $(ECO_CHECKS)/views/vrs_top.txt

# The ECO's top beside release 2.0's, after release 2.0's hand-off
ECO_HANDOFF := $(HANDOFF)/vrs_top_eco1

eco-handoff: handoff-release20 eco-gds eco-views eco-check-views
	@test -f $(HANDOFF)/source.txt || { echo "no release 2.0 hand-off, run make handoff-release20 first"; exit 1; }
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	cp $(ECO_PNR)/final.gds $(ECO_HANDOFF)/vrs_top.gds
	cp $(ECO_PNR)/vrs_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO_PNR)/vrs_top_$(corner).lib) $(ECO_HANDOFF)/
	cp $(ECO_PNR)/final.v $(ECO_HANDOFF)/vrs_top.v
	cp $(ECO_PNR)/final.spef $(ECO_HANDOFF)/vrs_top.spef
	@$(foreach mode,$(MODES),PLATFORM_DIR=$(PLATFORM) EXPORT_DEF=$(ECO_PNR)/final.def \
	  EXPORT_LEFS='$(SLICE_PNR)/vrs_slice.lef' EXPORT_SPEF=$(ECO_PNR)/final.spef \
	  EXPORT_LIBS='$(SLICE_PNR)/vrs_slice_SS.lib' EXPORT_SDC=constraints/vrs_top_$(mode).sdc \
	  EXPORT_OUT=$(ECO_HANDOFF)/vrs_top_$(mode).sdc openroad -no_init -exit scripts/export_sdc.tcl \
	  > $(ECO_HANDOFF)/vrs_top_$(mode)_sdc.log 2>&1 || { tail -n 5 $(ECO_HANDOFF)/vrs_top_$(mode)_sdc.log; exit 1; };)
	@$(foreach mode,$(MODES),SDC_READ_TOP=vrs_top SDC_READ_NETLISTS=$(ECO_HANDOFF)/vrs_top.v \
	  SDC_READ_LIBS='$(CELL_LIBS) $(MACRO_LIBS) $(HANDOFF)/vrs_slice/vrs_slice_SS.lib' \
	  SDC_READ_SDC=$(ECO_HANDOFF)/vrs_top_$(mode).sdc sta -no_init -exit scripts/sdc_read.tcl \
	  > $(ECO_HANDOFF)/vrs_top_$(mode)_read.log 2>&1 || { tail -n 3 $(ECO_HANDOFF)/vrs_top_$(mode)_read.log; exit 1; }; \
	  tail -n 1 $(ECO_HANDOFF)/vrs_top_$(mode)_read.log;)
	printf 'commit %s\ntree   %s\nrouter %s\nstart  %s\n' "$$(git rev-parse HEAD)" \
	  "$$(if git diff --quiet HEAD -- . ':!build'; then echo clean; else echo modified; fi)" "$(PNR_VERSION)" \
	  "release 2.0's routed top, rebuilt by make" > $(ECO_HANDOFF)/source.txt
	cd $(ECO_HANDOFF) && find . -type f ! -name '*.log' | sort | xargs sha256sum > ../eco1_manifest.sha256
	mv $(HANDOFF)/eco1_manifest.sha256 $(ECO_HANDOFF)/manifest.sha256
	@echo "ECO 1 hand-off views in $(ECO_HANDOFF), listed in manifest.sha256"

# Without the list the ECO's layout must fail on its plain flops, and a
# name on the list that matches no flop must fail too
.PHONY: eco-check-floorplan-bad

eco-check-floorplan-bad: $(ECO_PNR)/final.def
	@mkdir -p $(ECO_CHECKS)
	@if $(CHECK_FLOORPLAN) --level top --def $(ECO_PNR)/final.def --settings flow/top/setup.tcl \
	    --lef $(SLICE_PNR)/vrs_slice.lef > $(ECO_CHECKS)/floorplan_unlisted.log 2>&1; then \
	  echo "floorplan check passed the ECO's plain flops unlisted"; exit 1; fi
	@grep -q "^FAIL scan_flops" $(ECO_CHECKS)/floorplan_unlisted.log || { echo "plain flops not reported"; exit 1; }
	@if $(CHECK_FLOORPLAN) --level top --def $(ECO_PNR)/final.def --settings flow/top/setup.tcl \
	    --lef $(SLICE_PNR)/vrs_slice.lef --unscanned $(ECO_UNSCANNED) 'u_regs.no_such_flop*' \
	    > $(ECO_CHECKS)/floorplan_stray.log 2>&1; then \
	  echo "floorplan check passed a list name that matches no flop"; exit 1; fi
	@grep -q "^FAIL unscanned:u_regs.no_such_flop" $(ECO_CHECKS)/floorplan_stray.log || { echo "stray list name not reported"; exit 1; }
	@echo "floorplan check failed the ECO's unlisted plain flops and a stray list name as expected"
