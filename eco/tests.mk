# ------------------------------------------------------------------------------
# tests.mk   ECO 1: bench runs and reset sweep fault copies
# ------------------------------------------------------------------------------
# No longer included by the Makefile. It runs at commit 1f43863 (release
# 2.1), where the Makefile includes it after eco.mk. eco-tests runs every
# bench run of the design on the patched sources. eco-faults runs the reset
# sweep on copies of release 2.0's RTL in which one register group takes the
# reset one edge late, and on copies of the ECO's RTL (eco_*) with one group
# on the raw reset; each copy must fail, with a failing line that its
# unmodified base does not give.

.PHONY: eco-tests eco-faults

ECO_DESIGN := designs/vrs_top.json
ECO_FAULTS     := $(sort $(filter-out eco/faults/eco_%,$(wildcard eco/faults/*.patch)))
ECO_RTL_FAULTS := $(sort $(wildcard eco/faults/eco_*.patch))

eco-tests: $(ECO_SRC)/applied
	$(PYTHON) scripts/eco_bench.py --src $(ECO_SRC) --design $(ECO_DESIGN) \
	  --simulate '$(SIMULATE)' --out $(ECO_BUILD)/bench | tee $(ECO_BUILD)/bench.log

eco-faults: $(ECO_SRC)/applied
	@test -n "$(ECO_FAULTS)" || { echo "no fault copies in eco/faults"; exit 1; }
	$(PYTHON) scripts/eco_faults.py --base . --tb-patch $(ECO_TB_PATCH) --faults $(ECO_FAULTS) \
	  --eco-patch $(ECO_RTL_PATCH) --eco-faults $(ECO_RTL_FAULTS) \
	  --design $(ECO_DESIGN) --simulate '$(SIMULATE)' --out $(ECO_BUILD)/faults | tee $(ECO_BUILD)/faults.log
