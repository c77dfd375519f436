# ------------------------------------------------------------------------------
# pnr.mk   layout tool command for make
# ------------------------------------------------------------------------------
# Included by flow/flow.mk, which sets the scripts, folders and variables.

PNR_THREADS := 4
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# $(call pnr,SCRIPT) runs one stage script and exits
pnr = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit $(1)
