# Place and route: laypnr, which takes OpenROAD's Tcl

# Placement and routing results depend on the thread count, so every run,
# CI's too, uses the same number unless PNR_THREADS is given.
PNR_THREADS ?= 8
PNR_BIN ?= laypnr
PNR_VERSION := $(shell $(PNR_BIN) -version 2>/dev/null)
PNR = $(PNR_BIN) -threads $(PNR_THREADS) -no_splash -exit

# Stages read options that only this tool takes from the hooks file
PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

# $(call pnr_run,SCRIPT,LOG)
pnr_run = RPB_TOOL_HOOKS=$(PNR_HOOKS) $(PNR) -log $(2) $(1)

# Layout pictures come from OpenROAD's viewer, which reads the DEF
VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Constraints that matched nothing, as the tool words them
PNR_SDC_FAULTS := STA-0363|STA-0471|not found|does nothing
pnr_check_sdc = ! grep -E '$(PNR_SDC_FAULTS)' $(1)
