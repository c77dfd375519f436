# ------------------------------------------------------------------------------
# eco.mk   ECO 1: sources of the patched design
# ------------------------------------------------------------------------------
# Included by the Makefile. Release 2.0's rtl/ and tb/ stay as they are; the
# ECO's RTL and test changes are patches in eco/, applied here to a copy under
# build/eco/src. A copy is remade whenever a source or a patch changes.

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
