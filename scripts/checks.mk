# ------------------------------------------------------------------------------
# checks.mk   scan, reset, latency, bus cycle and bus layout checks
# ------------------------------------------------------------------------------
# Included by the Makefile after BUILD, PLATFORM, PYTHON and the file lists.

.PHONY: check-scan-slice check-scan-top check-scan-bad \
        check-reset-slice check-reset-top check-reset-bad \
        check-edge-latency check-edge-latency-bad check-bus-cycles check-bus-cycles-bad \
        bench-round-trip check-latency check-latency-bad check-bus-plan check-bus-plan-bad \
        check-bus-crossings bus-figures

CHECKS       := $(BUILD)/checks
CELL_MODELS  := $(PLATFORM)/verilog/stdcell
MACRO_MODELS := $(filter-out %/ICGx1_ASAP7_75t_R.sv,$(wildcard rtl/models/*.sv))
CLOCK_MODELS := rtl/models/ICGx1_ASAP7_75t_R.sv

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------
# The simulator command and its options come from the tool layer

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
SCAN_LIMIT := 250
SCAN_SHIFT  = $(PYTHON) scripts/scan_shift.py --cell-models $(CELL_MODELS) \
  --macro-models $(MACRO_MODELS) --simulate '$(SIMULATE)' --gate-options='$(SIM_GATE_OPTIONS)' \
  --hold scan_en=1 --hold test_mode=1 --limit $(SCAN_LIMIT)

SCAN_SLICE = --top vrs_slice --clock clk --hold rst_n=1 \
  --netlist $(BUILD)/pnr/vrs_slice/final.v --report $(BUILD)/pnr/vrs_slice/reports/4_cts_scan_chains.rpt
SCAN_TOP   = --top vrs_top --clock clk --clock hclk --hold rst_n=1 --hold hresetn=1 \
  --netlist $(BUILD)/pnr/vrs_top/final.v $(BUILD)/pnr/vrs_slice/final.v \
  --report $(BUILD)/pnr/vrs_top/reports/4_cts_scan_chains.rpt

check-scan-slice:
	@mkdir -p $(CHECKS)/scan_slice
	$(SCAN_SHIFT) $(SCAN_SLICE) --out $(CHECKS)/scan_slice | tee $(CHECKS)/scan_slice/check.log

check-scan-top:
	@mkdir -p $(CHECKS)/scan_top
	$(SCAN_SHIFT) $(SCAN_TOP) --out $(CHECKS)/scan_top | tee $(CHECKS)/scan_top/check.log

# Each bad netlist must fail, and on each of the faults that its case lists
SCAN_BAD_CASES := $(wildcard tests/cases/scan_*)

check-scan-bad:
	@for case in $(SCAN_BAD_CASES); do \
	  out=$(CHECKS)/bad_$$(basename $$case); mkdir -p $$out; \
	  if $(SCAN_SHIFT) $(SCAN_SLICE) --mutate $$case/mutation.json --out $$out > $$out/check.log 2>&1; then \
	    echo "scan check passed the bad netlist of $$case"; exit 1; fi; \
	  while read -r fault; do \
	    grep -qF "$$fault" $$out/check.log || { echo "$$case: '$$fault' not reported"; exit 1; }; \
	  done < $$case/expected; \
	  echo "scan check failed the bad netlist of $$case as expected"; \
	done

# ------------------------------------------------------------------------------
# No unknown control output after reset
# ------------------------------------------------------------------------------
RESET_CHECK = $(PYTHON) scripts/reset_xcheck.py --cell-models $(CELL_MODELS) \
  --simulate '$(SIMULATE)' --gate-options='$(SIM_GATE_OPTIONS)' \
  --hold scan_en=0 --hold test_mode=0 --reset-cycles 16 --idle-cycles 8

RESET_SLICE = --top vrs_slice --clock clk --reset rst_n --design designs/vrs_slice.json \
  --controls stat_done stat_idle wb_valid
RESET_TOP   = --top vrs_top --clock clk --clock hclk --reset rst_n --reset hresetn \
  --design designs/vrs_top.json --controls ret_ready launch_valid rimg_arvalid rimg_rready \
  wb0_valid wb1_valid wb2_valid wb3_valid ahb_hreadyout ahb_hresp

check-reset-slice:
	@mkdir -p $(CHECKS)/reset_slice_rtl $(CHECKS)/reset_slice_netlist
	$(RESET_CHECK) $(RESET_SLICE) --models $(MACRO_MODELS) $(CLOCK_MODELS) \
	  --out $(CHECKS)/reset_slice_rtl | tee $(CHECKS)/reset_slice_rtl/check.log
	$(RESET_CHECK) $(RESET_SLICE) --models $(MACRO_MODELS) --netlist $(BUILD)/pnr/vrs_slice/final.v \
	  --out $(CHECKS)/reset_slice_netlist | tee $(CHECKS)/reset_slice_netlist/check.log

check-reset-top:
	@mkdir -p $(CHECKS)/reset_top_rtl $(CHECKS)/reset_top_netlist
	$(RESET_CHECK) $(RESET_TOP) --models $(MACRO_MODELS) $(CLOCK_MODELS) \
	  --out $(CHECKS)/reset_top_rtl | tee $(CHECKS)/reset_top_rtl/check.log
	$(RESET_CHECK) $(RESET_TOP) --models $(MACRO_MODELS) \
	  --netlist $(BUILD)/pnr/vrs_top/final.v $(BUILD)/pnr/vrs_slice/final.v \
	  --out $(CHECKS)/reset_top_netlist | tee $(CHECKS)/reset_top_netlist/check.log

RESET_BAD_CASES := $(wildcard tests/cases/reset_*)

check-reset-bad:
	@for case in $(RESET_BAD_CASES); do \
	  out=$(CHECKS)/bad_$$(basename $$case); mkdir -p $$out; \
	  if $(RESET_CHECK) $(RESET_SLICE) --models $(MACRO_MODELS) $(CLOCK_MODELS) \
	      --mutate $$case/mutation.json --out $$out > $$out/check.log 2>&1; then \
	    echo "reset check passed the bad RTL of $$case"; exit 1; fi; \
	  while read -r fault; do \
	    grep -qF "$$fault" $$out/check.log || { echo "$$case: '$$fault' not reported"; exit 1; }; \
	  done < $$case/expected; \
	  echo "reset check failed the bad RTL of $$case as expected"; \
	done

# ------------------------------------------------------------------------------
# Edge latency of slice 3's right samples
# ------------------------------------------------------------------------------
# Every bench run with slice 3's job port probed
EDGE_CHECK = $(PYTHON) scripts/edge_latency.py --simulate '$(SIMULATE)' --design designs/vrs_top.json \
  --probe tests/probe/vrs_edge_probe.sv --models $(MACRO_MODELS) $(CLOCK_MODELS)

check-edge-latency:
	@mkdir -p $(CHECKS)/edge_latency
	$(EDGE_CHECK) --out $(CHECKS)/edge_latency | tee $(CHECKS)/edge_latency/check.log

# One short run, first on the unchanged RTL, which must pass, then on each
# bad RTL, which must fail with the faults that its case lists
EDGE_SHORT_RUN := test=slots32,seed=6
EDGE_BAD_CASES := $(wildcard tests/cases/edge_*)

check-edge-latency-bad:
	@mkdir -p $(CHECKS)/edge_latency_control
	@$(EDGE_CHECK) --runs $(EDGE_SHORT_RUN) --out $(CHECKS)/edge_latency_control \
	  > $(CHECKS)/edge_latency_control/check.log 2>&1 \
	  || { cat $(CHECKS)/edge_latency_control/check.log; echo "edge latency check fails the unchanged RTL"; exit 1; }
	@for case in $(EDGE_BAD_CASES); do \
	  out=$(CHECKS)/bad_$$(basename $$case); mkdir -p $$out; \
	  if $(EDGE_CHECK) --runs $(EDGE_SHORT_RUN) --mutate $$case/mutation.json --out $$out > $$out/check.log 2>&1; then \
	    echo "edge latency check passed the bad RTL of $$case"; exit 1; fi; \
	  while read -r fault; do \
	    grep -qF "$$fault" $$out/check.log || { echo "$$case: '$$fault' not reported"; exit 1; }; \
	    grep -qF "$$fault" $(CHECKS)/edge_latency_control/check.log && { echo "$$case: '$$fault' also on the unchanged RTL"; exit 1; }; \
	  done < $$case/expected; \
	  echo "edge latency check failed the bad RTL of $$case as expected"; \
	done

# ------------------------------------------------------------------------------
# Cycles on each bus between the top's stations
# ------------------------------------------------------------------------------
# S1 can hold a beat behind the slices' credits, so on the return bus only
# the fewest cycles are judged
BUS_PLAN := return=2 s1_slice0=1 s1_slice1=1 s1_slice2=1 halo_slice3=1 s1_halo=1 \
  wb0=1 wb1=1 wb2=1 wb3=1 rate_lookup=2 rate_rows=2 regs=1
BUS_RUNS  = $(PYTHON) scripts/bus_cycles.py --simulate '$(SIMULATE)' --design designs/vrs_top.json \
  --models $(MACRO_MODELS) $(CLOCK_MODELS) --plan $(BUS_PLAN) --queued return
BUS_CHECK = $(BUS_RUNS) --probe tests/probe/vrs_bus_probe.sv

check-bus-cycles:
	@mkdir -p $(CHECKS)/bus_cycles
	$(BUS_CHECK) --out $(CHECKS)/bus_cycles | tee $(CHECKS)/bus_cycles/check.log

# Return to write and edge latency against the specification's limits, in
# the same runs with slice 3's job port probed as well
LATENCY_LIMITS := wb=18 edge=8
LATENCY_CHECK   = $(BUS_RUNS) --probe tests/probe/vrs_bus_probe.sv tests/probe/vrs_edge_probe.sv --edge \
  --latency-limit $(LATENCY_LIMITS)

check-latency:
	@mkdir -p $(CHECKS)/latency
	$(LATENCY_CHECK) --out $(CHECKS)/latency | tee $(CHECKS)/latency/check.log

# Slice 3's jobs held five cycles late must fail the edge latency and
# write port 3's latency on the short run, which passes on the unchanged RTL
LATENCY_BAD := tests/cases/edge_latency_late/mutation.json

check-latency-bad:
	@mkdir -p $(CHECKS)/latency_control $(CHECKS)/latency_bad
	@$(LATENCY_CHECK) --runs $(BUS_SHORT_RUN) --out $(CHECKS)/latency_control \
	  > $(CHECKS)/latency_control/check.log 2>&1 \
	  || { cat $(CHECKS)/latency_control/check.log; echo "latency check fails the unchanged RTL"; exit 1; }
	@if $(LATENCY_CHECK) --runs $(BUS_SHORT_RUN) --mutate $(LATENCY_BAD) --out $(CHECKS)/latency_bad \
	    > $(CHECKS)/latency_bad/check.log 2>&1; then echo "latency check passed the late slice 3 jobs"; exit 1; fi
	@for fault in "FAIL latency/edge" "FAIL latency/wb3"; do \
	  grep -q "^$$fault" $(CHECKS)/latency_bad/check.log || { echo "'$$fault' not reported"; exit 1; }; \
	done
	@echo "latency check failed the late slice 3 jobs as expected"

BUS_SHORT_RUN := test=slots32,seed=6
BUS_BAD_CASES := $(wildcard tests/cases/bus_*)

check-bus-cycles-bad:
	@mkdir -p $(CHECKS)/bus_cycles_control
	@$(BUS_CHECK) --runs $(BUS_SHORT_RUN) --out $(CHECKS)/bus_cycles_control \
	  > $(CHECKS)/bus_cycles_control/check.log 2>&1 \
	  || { cat $(CHECKS)/bus_cycles_control/check.log; echo "bus cycle check fails the unchanged RTL"; exit 1; }
	@for case in $(BUS_BAD_CASES); do \
	  out=$(CHECKS)/bad_$$(basename $$case); mkdir -p $$out; \
	  if $(BUS_CHECK) --runs $(BUS_SHORT_RUN) --mutate $$case/mutation.json --out $$out > $$out/check.log 2>&1; then \
	    echo "bus cycle check passed the bad RTL of $$case"; exit 1; fi; \
	  while read -r fault; do \
	    grep -qF "$$fault" $$out/check.log || { echo "$$case: '$$fault' not reported"; exit 1; }; \
	    grep -qF "$$fault" $(CHECKS)/bus_cycles_control/check.log && { echo "$$case: '$$fault' also on the unchanged RTL"; exit 1; }; \
	  done < $$case/expected; \
	  echo "bus cycle check failed the bad RTL of $$case as expected"; \
	done

# ------------------------------------------------------------------------------
# Frame rates against the dispatcher's round trip
# ------------------------------------------------------------------------------
# The frame is 512 x 64 pixels unless ROUND_TRIP_FRAME sets another, for
# example +round_trip_width=1920 +round_trip_height=256
ROUND_TRIPS      ?= 0 128 512 2048
ROUND_TRIP_FRAME ?=
ROUND_TRIP_OUT   ?= $(CHECKS)/round_trip

bench-round-trip:
	@mkdir -p $(ROUND_TRIP_OUT)
	$(PYTHON) scripts/round_trip.py --simulate '$(SIMULATE)' --design designs/vrs_top.json \
	  --models $(MACRO_MODELS) $(CLOCK_MODELS) --round-trips $(ROUND_TRIPS) \
	  --plusargs '$(ROUND_TRIP_FRAME)' --out $(ROUND_TRIP_OUT) | tee $(ROUND_TRIP_OUT)/check.log

# ------------------------------------------------------------------------------
# Bus plan of the routed top
# ------------------------------------------------------------------------------
# The layout check again with each repeater's step, where each bus ends,
# and the router's violations. The placement DEF and the detailed route
# before the ECO tell placement repair, later repair and the ECO apart.
BUS_PLAN_NAMES := $(BUS_NAMES) regs "return hop"
BUS_STAGES     := $(TOP_PNR)/3_place.def $(TOP_PNR)/5_2_route.def
BUS_DRC        := $(TOP_PNR)/reports/5_2_route_drc.rpt $(TOP_PNR)/reports/5_3_eco_drc.rpt

check-bus-plan: $(BUS_LAYOUT_DEF) $(SLICE_PNR)/vrs_slice.lef
	@mkdir -p $(CHECKS)/bus_plan
	$(BUS_LAYOUT) $(SLICE_PNR)/vrs_slice.lef --def $(BUS_LAYOUT_DEF) --buses $(BUS_PLAN_NAMES) \
	  --stages $(BUS_STAGES) --drc $(BUS_DRC) --ends | tee $(CHECKS)/bus_plan/check.log

# A DRC report with one violation must fail and be counted, and a report
# in another format must fail as unreadable
BUS_PLAN_BAD := tests/cases/feedthrough_bad

check-bus-plan-bad:
	@mkdir -p $(CHECKS)/bus_plan_bad
	@if $(BUS_LAYOUT) $(BUS_PLAN_BAD)/block.lef --block case_block --def $(BUS_PLAN_BAD)/top.def --buses "wb0 slice" \
	    --margin 100 --drc $(BUS_PLAN_BAD)/drc_one.rpt > $(CHECKS)/bus_plan_bad/violation.log 2>&1; then \
	  echo "bus plan check passed a route with a violation"; exit 1; fi
	@grep -q "^FAIL router 1 violations" $(CHECKS)/bus_plan_bad/violation.log || { echo "violation not counted"; exit 1; }
	@if $(BUS_LAYOUT) $(BUS_PLAN_BAD)/block.lef --block case_block --def $(BUS_PLAN_BAD)/top.def --buses "wb0 slice" \
	    --margin 100 --drc $(BUS_PLAN_BAD)/drc_unreadable.rpt > $(CHECKS)/bus_plan_bad/unreadable.log 2>&1; then \
	  echo "bus plan check passed a DRC report it cannot read"; exit 1; fi
	@grep -q "^FAIL read" $(CHECKS)/bus_plan_bad/unreadable.log || { echo "unreadable DRC report not reported"; exit 1; }
	@echo "bus plan check failed the violation and the unreadable DRC report as expected"

# The crossing check with no margin, which also counts the stubs that
# reach a slice's pins through its edge
check-bus-crossings: $(BUS_LAYOUT_DEF) $(SLICE_PNR)/vrs_slice.lef
	@mkdir -p $(CHECKS)/bus_crossings
	$(BUS_LAYOUT) $(SLICE_PNR)/vrs_slice.lef --def $(BUS_LAYOUT_DEF) --buses $(BUS_PLAN_NAMES) --margin 0 \
	  | tee $(CHECKS)/bus_crossings/check.log

# Every figure of the bus plan from the layout in build/. A check that
# fails still gives its figures; the target fails only when one of them
# ends without a verdict.
BUS_FIGURES := check-bus-plan check-bus-crossings check-bus-cycles check-latency check-edge-latency check-flat-timing

bus-figures:
	@mkdir -p $(CHECKS)
	@status=0; for target in $(BUS_FIGURES); do \
	  $(MAKE) --no-print-directory $$target > $(CHECKS)/$$target.log 2>&1; \
	  code=$$?; \
	  if grep -Eq '^(PASS|FAIL) (bus_layout|bus_cycles|edge_latency)|^verdict (PASS|FAIL)' $(CHECKS)/$$target.log; then \
	    echo "$$target: exit $$code, $$(grep -E '^(PASS|FAIL) |^verdict ' $(CHECKS)/$$target.log | tail -n 2 | tr '\n' ' ')"; \
	  else echo "$$target: no verdict, see $(CHECKS)/$$target.log"; status=1; fi; \
	done; exit $$status
