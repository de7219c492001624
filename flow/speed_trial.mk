# Speed trial: the RTL synthesized, placed and routed globally with clk_core
# at another period, each in a build folder of its own (runs/speed_trial.rst).
# The main build and sign-off are untouched.

SPEED_PERIODS ?= 833 909
SPEED_THREADS ?= 4
# The stage that a trial is taken to: grt, or cts for the tree on top
SPEED_STAGE ?= grt

.PHONY: speed-trial $(addprefix speed-trial-,$(SPEED_PERIODS))

# Each period is taken as far as it goes, and the target fails at the end if
# any of them stopped.
speed-trial:
	status=0; \
	for period in $(SPEED_PERIODS); do \
	  $(MAKE) --no-print-directory speed-trial-$$period || status=1; \
	done; \
	exit $$status

# The trial's constraints are the functional ones with clk_core's period alone
# changed, so port budgets, uncertainty and derates stay in absolute time.
$(BUILD)/speed_%/func.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed -E 's/^(create_clock -name clk_core -period) 1000 /\1 $* /' $< > $@
	grep -q '^create_clock -name clk_core -period $* ' $@

# Global route fails on overflow once its database is saved, and the trial
# records that, so the paths are reported either way.
define speed_trial_rule
speed-trial-$(1): $(BUILD)/speed_$(1)/func.sdc
	$$(MAKE) --no-print-directory $(SPEED_STAGE) BUILD=$(BUILD)/speed_$(1) \
	  SYNTH_SDC=$(BUILD)/speed_$(1)/func.sdc FLOW_SDC=$(BUILD)/speed_$(1)/func.sdc PNR_THREADS=$(SPEED_THREADS)
endef
$(foreach period,$(SPEED_PERIODS),$(eval $(call speed_trial_rule,$(period))))

# Path classes of each trial: the synthesized logic on the global placement
# before any repair, the placed design, the global route and, for a trial
# taken that far, the clock tree stage. Every endpoint under SPEED_MARGIN ps
# is listed, and those under SPEED_RISK ps are counted apart, since the tree
# and extraction take some slack off the ideal-clock figures.
SPEED_MARGIN ?= 150
SPEED_RISK ?= 50
SPEED_PATH_STAGES ?= global place grt

define speed_paths_rule
.PHONY: speed-paths-$(1)
speed-paths-$(1): PNR_THREADS = $(SPEED_THREADS)
speed-paths-$(1):
	for stage in $(SPEED_PATH_STAGES); do \
	  odb=$(BUILD)/speed_$(1)/$$$$stage/$(TOP).odb; \
	  [ $$$$stage = global ] && odb=$(BUILD)/speed_$(1)/place/global.odb; \
	  RPB_STAGE=$$$$stage RPB_IN=$$$$odb RPB_SDC=$(BUILD)/speed_$(1)/func.sdc RPB_SLACK_MAX=$(SPEED_MARGIN) \
	    RPB_GUIDES=$(BUILD)/speed_$(1)/grt/$(TOP).guide RPB_OUT=$(BUILD)/speed_$(1)/paths_$$$$stage.tsv \
	    $$(call pnr_run,flow/speed_paths.tcl,$(BUILD)/speed_$(1)/paths_$$$$stage.log) > /dev/null \
	    || { tail -20 $(BUILD)/speed_$(1)/paths_$$$$stage.log; exit 1; }; \
	  python3 flow/speed_paths.py --risk $(SPEED_RISK) $(BUILD)/speed_$(1)/paths_$$$$stage.tsv > $(BUILD)/speed_$(1)/paths_$$$$stage.txt || exit 1; \
	  head -16 $(BUILD)/speed_$(1)/paths_$$$$stage.txt; \
	done
endef
$(foreach period,$(sort $(SPEED_PERIODS) 1000),$(eval $(call speed_paths_rule,$(period))))
