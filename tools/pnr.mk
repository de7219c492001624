# Place and route: laypnr, which takes OpenROAD's Tcl

PNR_THREADS ?= 4
PNR_BIN ?= laypnr
PNR_VERSION := $(shell $(PNR_BIN) -version 2>/dev/null)
PNR = $(PNR_BIN) -threads $(PNR_THREADS) -no_splash -exit

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -log $(2) $(1)

# Layout pictures come from OpenROAD's viewer, which reads the DEF
VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Constraints that matched nothing, as the tool words them
PNR_SDC_FAULTS := STA-0363|STA-0471|not found|does nothing
pnr_check_sdc = ! grep -E '$(PNR_SDC_FAULTS)' $(1)
