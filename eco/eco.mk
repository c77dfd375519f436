# ------------------------------------------------------------------------------
# eco.mk   ECO 1: sources of the patched design
# ------------------------------------------------------------------------------
# The Makefile no longer includes this file, since rtl/ and tb/ now hold
# ECO 1. It runs at commit 1f43863 (release 2.1), where the Makefile includes
# it, rtl/ and tb/ are release 2.0's, and the ECO's RTL and test changes are
# patches in eco/, applied here to a copy under build/eco/src. A copy is
# remade whenever a source or a patch changes.

.PHONY: eco-sources

ECO_BUILD := $(BUILD)/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH  := $(wildcard eco/tb.patch)

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f)) $(ECO_RTL_PATCH) $(ECO_TB_PATCH))

# The copies hold rtl/ and tb/ as they are, patched; a patch that does not
# apply cleanly stops the build
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(@D)/rtl $(@D)/tb $@
	@cp -r rtl tb $(@D)/
	@patch -p1 -s -N --no-backup-if-mismatch -d $(@D) < $(ECO_RTL_PATCH) || { echo "eco/rtl.patch does not apply"; exit 1; }
	$(if $(ECO_TB_PATCH),@patch -p1 -s -N --no-backup-if-mismatch -d $(@D) < $(ECO_TB_PATCH) \
	  || { echo "eco/tb.patch does not apply"; exit 1; })
	@! find $(@D) -name '*.rej' -o -name '*.orig' | grep -q . || { echo "patch left rejects in $(@D)"; exit 1; }
	@echo "ECO sources in $(@D): rtl/ and tb/ with $(ECO_RTL_PATCH) $(ECO_TB_PATCH)"
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------
# Release 2.0's synthesis script and settings on the patched RTL. The netlist
# is the reference of the ECO's netlist change and of its equivalence check.
.PHONY: eco-synth

ECO_SYNTH := $(ECO_BUILD)/synth/vrs_top
ECO_TOP_FILES = $(addprefix $(ECO_SRC)/,$(TOP_FILES))

eco-synth: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_TOP_FILES) constraints/vrs_top_func.sdc constraints/port_budget.tcl \
	  tools/synth.tcl tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS),"$(DONT_USE)" "$(SYNTH_VERSION)")

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha256
	@rm -rf $(@D)/stages
	@echo "synthesis of the patched vrs_top, log in $(@D)/synth.log"
	@$(call synthesize,vrs_top,$(@D),$(ECO_TOP_FILES),constraints/vrs_top_func.sdc,,vrs_slice,rst_n hresetn) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/synth.log || true

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------
# The difference between release 2.0's routed top and the patched synthesis,
# as database edits. New registers take the leaf clock net of a register of
# their own clock beside them.
.PHONY: eco-change

ECO_CHANGE := $(ECO_BUILD)/change
ECO_CLOCK_LIKE := u_regs_core.xack_performed=u_regs_core.xack_toggle \
  u_regs.hresetn_delay[0]=u_regs.ahb_hresp u_regs.hresetn_delay[1]=u_regs.ahb_hresp
ECO_NETLIST = $(PYTHON) scripts/eco_netlist.py $(1) --lib $(CELL_LIBS) \
  --lef $(MACRO_LEFS) $(SLICE_PNR)/vrs_slice.lef --cell-lef $(CELL_LEFS)

eco-change: $(ECO_CHANGE)/edits.tcl

# Points whose logic is copied whole from the synthesis, without reusing
# the routed top's internal nets. The sign-off command's proof and its gate
# simulation (run 26) found the two read data bits below wrong where the
# script had reused a net that the random patterns could not tell apart
# from the one needed (the ID register's read-back of bit 14).
ECO_EXACT := reg:u_regs.ahb_hrdata[14]:D reg:u_regs.ahb_hrdata[31]:D

$(ECO_CHANGE)/edits.tcl: $(TOP_PNR)/final.v $(TOP_PNR)/final.def $(ECO_SYNTH)/synth.v scripts/eco_netlist.py eco/eco.mk
	@mkdir -p $(@D)
	$(call ECO_NETLIST,diff) --routed $(TOP_PNR)/final.v --def $(TOP_PNR)/final.def --new $(ECO_SYNTH)/synth.v \
	  --clock-like $(ECO_CLOCK_LIKE) --exact $(ECO_EXACT) --out $(@D) | tee $(@D)/change.log

# ------------------------------------------------------------------------------
# ECO on release 2.0's routed top
# ------------------------------------------------------------------------------
.PHONY: eco-layout

ECO_PNR := $(ECO_BUILD)/pnr/vrs_top
ECO_FLOW := $(TOP_FLOW) flow/eco1/eco.tcl

eco-layout: $(ECO_PNR)/final.odb

$(ECO_PNR)/eco.sha256: $(TOP_PNR)/final.odb $(ECO_CHANGE)/edits.tcl FORCE
	$(call stamp,$(TOP_PNR)/final.odb $(ECO_CHANGE)/edits.tcl $(ECO_FLOW) $(TOP_SDC) $(SDC_FILES),"$(PNR_VERSION)")

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef &: $(ECO_PNR)/eco.sha256
	$(call pnr_stage,flow/eco1/eco.tcl,$(@D)/eco.log,SDC=$(TOP_SDC) SLICE_DIR=$(SLICE_PNR) \
	  START_DB=$(TOP_PNR)/final.odb ECO_EDITS=$(ECO_CHANGE)/edits.tcl)

# The routed ECO netlist must agree with the patched synthesis at every
# register, output and macro pin, by the same simulation that found the
# change, and release 2.0's routed netlist must not
.PHONY: check-eco-netlist

check-eco-netlist: $(ECO_PNR)/final.v $(ECO_SYNTH)/synth.v scripts/eco_netlist.py
	@mkdir -p $(ECO_BUILD)/checks
	$(call ECO_NETLIST,compare) --routed $(ECO_PNR)/final.v --new $(ECO_SYNTH)/synth.v \
	  | tee $(ECO_BUILD)/checks/eco_netlist.log
	@if $(call ECO_NETLIST,compare) --routed $(TOP_PNR)/final.v --new $(ECO_SYNTH)/synth.v \
	    > $(ECO_BUILD)/checks/eco_netlist_bad.log 2>&1; then \
	  echo "the netlist comparison passed release 2.0 against the patched synthesis"; exit 1; fi
	@grep -q "^FAIL differs reg:u_regs_core.xack_toggle:D" $(ECO_BUILD)/checks/eco_netlist_bad.log \
	  || { echo "release 2.0's changed acknowledge toggle not reported"; exit 1; }
	@echo "the comparison failed release 2.0's routed netlist: $$(tail -n 1 $(ECO_BUILD)/checks/eco_netlist_bad.log)"

# The frozen table of the ECO's sign-off configuration, from the planned
# change and the cells of the hold repair, copied into it as power-sources
# does for release 2.0's
.PHONY: eco-frozen

eco-frozen: $(ECO_PNR)/final.odb
	$(PYTHON) scripts/eco_frozen.py --change $(ECO_CHANGE)/change.json \
	  --hold $(ECO_PNR)/reports/eco_hold_changes.txt --start $(TOP_PNR)/final.def \
	  --config signoff/vrs_top_eco1.toml

# ------------------------------------------------------------------------------
# ECO GDS, picture and sign-off
# ------------------------------------------------------------------------------
.PHONY: eco-gds signoff-eco

eco-gds: $(ECO_PNR)/final.gds $(ECO_PNR)/final.png

$(ECO_PNR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(ECO_PNR)/final.def $(SLICE_PNR)/vrs_slice.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_PNR)/vrs_slice.lef --reference-dir $(@D)

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def $(ECO_PNR)/klayout.lyt $(KIT_GDS) $(SLICE_PNR)/final.gds
	@echo "GDS of the ECO's vrs_top, log in $(@D)/gds.log"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vrs_top -rd in_def=$< \
	  -rd in_files='$(KIT_GDS) $(SLICE_PNR)/final.gds' -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

$(ECO_PNR)/final.png: $(ECO_PNR)/final.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_LEFS=$(SLICE_PNR)/vrs_slice.lef \
	  PICTURE_DENSITY=0 PLATFORM_DIR=$(PLATFORM) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(@D)/final_picture.log 2>&1 || { tail -n 5 $(@D)/final_picture.log; exit 1; }

signoff-eco: $(ECO_PNR)/final.def $(ECO_PNR)/final.gds $(ECO_SRC)/applied $(ECO_SYNTH_NAMED)
	signoff run signoff/vrs_top_eco1.toml --out $(BUILD)/signoff/vrs_top_eco1

# The patched synthesis with its registers named as in the routed top, for
# the sign-off command's register-by-register proof. Synthesis names a
# register by its reset style, which the reset synchronizers' change alters
# for many registers that keep their function.
ECO_SYNTH_NAMED := $(ECO_SYNTH)/synth_named.v

$(ECO_SYNTH_NAMED): $(ECO_SYNTH)/synth.v $(TOP_PNR)/final.v scripts/eco_netlist.py
	$(PYTHON) scripts/eco_netlist.py rename --lib - --routed $(TOP_PNR)/final.v --new $< --out $@

eco-synth: $(ECO_SYNTH_NAMED)

# The ECO's new cells, highlighted in their windows
.PHONY: eco-picture

eco-picture: $(ECO_PNR)/eco_windows.png

$(ECO_PNR)/new_cells.txt: $(ECO_PNR)/final.def $(TOP_PNR)/final.def
	comm -13 <(awk '/^COMPONENTS/{p=1;next} /^END COMPONENTS/{p=0} p && $$1=="-" {print $$2}' $(TOP_PNR)/final.def | sort) \
	  <(awk '/^COMPONENTS/{p=1;next} /^END COMPONENTS/{p=0} p && $$1=="-" {print $$2}' $< | sort) \
	  | grep -v '^ECO1_FILL_' > $@

$(ECO_PNR)/eco_windows.png: $(ECO_PNR)/final.def $(ECO_PNR)/new_cells.txt scripts/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_CELLS=$(ECO_PNR)/new_cells.txt \
	  PICTURE_LEFS=$(SLICE_PNR)/vrs_slice.lef PLATFORM_DIR=$(PLATFORM) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit scripts/eco_picture.tcl > $(@D)/eco_picture.log 2>&1 \
	  || { tail -n 5 $(@D)/eco_picture.log; exit 1; }
	@test -s $@ || { echo "no picture in $@"; exit 1; }
