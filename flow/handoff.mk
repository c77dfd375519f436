# ------------------------------------------------------------------------------
# handoff.mk   hand-off views and the full sign-off build
# ------------------------------------------------------------------------------
# Included by the Makefile after flow.mk.

.PHONY: views-top handoff signoff own-checks own-checks-bad vt-final vt-bad

# ------------------------------------------------------------------------------
# Top abstract and timing views
# ------------------------------------------------------------------------------
TOP_CORNERS := SS FF TT

views-top: $(TOP_PNR)/vrs_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_PNR)/vrs_top_$(corner).lib)

$(TOP_PNR)/views.sha256: $(TOP_PNR)/final.odb FORCE
	$(call stamp,$< $(TOP_PNR)/final.spef $(TOP_FLOW) flow/top/views.tcl $(TOP_SDC) $(SDC_FILES) \
	  $(foreach corner,$(TOP_CORNERS),$(SLICE_PNR)/vrs_slice_$(corner).lib),"$(PNR_VERSION)")

$(TOP_PNR)/vrs_top_%.lib: $(TOP_PNR)/views.sha256
	$(call pnr_stage,flow/top/views.tcl,$(@D)/views_$*.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR) TIMING_VIEWS=1 CORNER=$*)

$(TOP_PNR)/vrs_top.lef: $(TOP_PNR)/vrs_top_SS.lib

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

handoff: gds-slice views-slice gds-top views-top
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
	cd $(HANDOFF) && find . -type f ! -name '*.log' | sort | xargs sha256sum > manifest.sha256
	@echo "hand-off views in $(HANDOFF), listed in manifest.sha256"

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
SIGNOFF_OUT := $(BUILD)/signoff

own-checks: check-floorplan check-scan-slice check-scan-top check-reset-slice check-reset-top \
            check-flat-timing check-clock-skew vt-final

own-checks-bad: check-floorplan-bad check-scan-bad check-reset-bad check-flat-timing-bad \
                check-clock-skew-bad vt-bad

signoff: handoff
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/vrs_slice.toml -j 4 --out $(SIGNOFF_OUT)/vrs_slice > $(SIGNOFF_OUT)/vrs_slice.log 2>&1 || status=1; \
	grep '^SIGNOFF' $(SIGNOFF_OUT)/vrs_slice.log || status=1; \
	signoff run signoff/vrs_top.toml -j 4 --out $(SIGNOFF_OUT)/vrs_top > $(SIGNOFF_OUT)/vrs_top.log 2>&1 || status=1; \
	grep '^SIGNOFF' $(SIGNOFF_OUT)/vrs_top.log || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-bad || status=1; \
	exit $$status
