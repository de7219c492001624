# Molecule-RPB: one flat level, rpb_top on ASAP7

DESIGN := rpb
TOP := rpb_top
BUILD ?= build/$(DESIGN)
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := rtl/rpb_pkg.sv $(filter-out rtl/rpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Stage stamps
# A stage writes stamp.HASH into its folder, where HASH covers the names and
# contents of its inputs and the words given. A stage is redone only when that
# hash changes, whatever the dates of its files.
content_hash = $(shell { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-16)
stamp_of = $(1)/stamp.$(call content_hash,$(2),$(3))

.PHONY: all synth equivalence place check-floorplan signoff signoff-early model clean

all: synth

include $(sort $(wildcard tools/*.mk))
-include flow/flow.mk
-include $(sort $(wildcard flow/views_*.mk))
-include flow/speed_trial.mk
-include checks/checks.mk
-include model/model.mk

# Sign-off
SIGNOFF_CONFIG := signoff/rpb.toml
# For instance --record after a run that moves the main figures, or -j 8
SIGNOFF_ARGS ?=

# The project's own checks run after the command, and each one's failure fails
# the target, whatever the command's verdict. The area and power breakdown reads
# the power table that the command leaves in build/signoff/rpb.
signoff: synth $(FINAL_STAMP)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in report-breakdown check-rules check-clock check-vt check-scan-shift check-xprop check-spares views-layout views-timing check-abstract check-model; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

signoff-early: $(BUILD)/place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def

clean:
	rm -rf $(BUILD)

# Bench at another speed grade
# The bench through sign-off's design and bench checks with clk_core
# at BENCH_PERIOD and clk_fab at BENCH_FAB_PERIOD, on the runs in BENCH_TESTS.
# An empty BENCH_FAB_PERIOD leaves the fabric at the bench's own ratio to the
# core. The description is a copy of design.json with those periods.
BENCH_PERIOD ?= 0.833
BENCH_FAB_PERIOD ?= 2.0
BENCH_TESTS ?= workload latency order duplicate malformed window admission drain regs reset_core reset_fab reset_both
BENCH_PERIOD_DIR ?= $(BUILD)/bench_period/core_$(BENCH_PERIOD)_fab_$(or $(BENCH_FAB_PERIOD),ratio)

BENCH_PERIOD_FILTER := (.clocks[] | select(.port == "clk_core")) |= (.period_ns = $$core | .target_ns = $$core) \
  | .bench.plusargs |= map(select(capture("test=(?<name>[^ ]+)").name | IN($$tests | split(" ")[]))) \
  | if (.bench.plusargs | length) == 0 then error("no run of BENCH_TESTS in the description") else . end \
  | if $$fab == "" then . else \
      (.clocks[] | select(.port == "clk_fab")) |= (.period_ns = ($$fab | tonumber) | .target_ns = ($$fab | tonumber)) \
      | .bench.plusargs |= map(. + " +fab_period_ns=" + $$fab) end

.PHONY: bench-period
bench-period:
	rm -rf $(BENCH_PERIOD_DIR)
	mkdir -p $(BENCH_PERIOD_DIR)
	jq --argjson core '$(BENCH_PERIOD)' --arg fab '$(BENCH_FAB_PERIOD)' --arg tests '$(BENCH_TESTS)' \
	  '$(BENCH_PERIOD_FILTER)' design.json > $(BENCH_PERIOD_DIR)/design.json
	signoff run signoff/bench_period.toml -D bench=$(BENCH_PERIOD_DIR) -j $(THREADS) --only design,bench --out $(BENCH_PERIOD_DIR)/signoff
