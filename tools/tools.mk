# ------------------------------------------------------------------------------
# tools.mk   tool commands and options for make
# ------------------------------------------------------------------------------
# Included by the Makefile, which sets the libraries, sources and folders.

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_THREADS := 4
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,TOP,OUT,FILES,SDC,PARAMETERS,BLACKBOXES,RESETS)
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_RESETS='$(7)' \
  SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_CELL_LIBS='$(CELL_LIBS)' \
  SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SYNTH_RC='$(RC_FILE)' \
  $(SYNTH) tools/synth.tcl

# Reference for the equivalence check: the RTL as word-level cells.
# $(call reference,TOP,OUT,FILES,PARAMETERS)
reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
  $(addprefix -G ,$(4)) --threads $(SYNTH_THREADS) -o $(2) --findings $(2).found $(3)

# ------------------------------------------------------------------------------
# Equivalence (eqcheck)
# ------------------------------------------------------------------------------
EQUIV          := eqcheck
EQUIV_THREADS  := 4
EQUIV_BUDGET_S := 3600
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null)

# The job runs in the real folder DIR with its inputs in DIR/in, because the
# checker refuses inputs in its working folder and paths through links.
# $(call equivalence_job,TOP,CLOCKS,OUT)
equivalence_job = sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(2)|g' \
  -e "s|@LIBS@|$(foreach library,$(CELL_LIBS) $(MACRO_LIBS),'$(library)',)|" -e 's|,\]|]|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' \
  tools/equiv.yaml.in > $(3)

# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 and above a refusal.
# $(call equivalence,DIR)
equivalence = (cd "$$(readlink -f $(1))" && $(EQUIV) --config job.yaml > console.log 2>&1)

# Simulator for the project's own gate-level checks
SIMULATE         ?= poppy sim --seed 1 --threads 4 --top {top} -f {filelist}
SIM_GATE_OPTIONS ?= -nospecify
