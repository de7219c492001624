# Timing views for chip integration: parasitics and timing model per corner, port constraints per mode

TIMING_VIEWS_DIR := $(BUILD)/views
TIMING_WORK_DIR := $(TIMING_VIEWS_DIR)/timing
TIMING_CORNERS := SS TT FF
TIMING_MODES := func shift

# The routed database that the views are written from. TIMING_FROM= takes
# the signed-off layout as it stands, without asking the flow to bring it up to date.
TIMING_FROM ?= $(FINAL_STAMP)
TIMING_DB := $(BUILD)/final/$(TOP).odb

TIMING_SCRIPTS := flow/views_timing.tcl flow/settings/kit.tcl flow/settings/detail.tcl $(PNR_HOOKS)
TIMING_MODEL_SDC := $(TIMING_WORK_DIR)/func_model.sdc

timing_lib = $(TIMING_VIEWS_DIR)/$(TOP)_$(1).lib
timing_spef = $(TIMING_VIEWS_DIR)/$(TOP)_$(1).spef
timing_insertion = $(TIMING_WORK_DIR)/$(TOP)_$(1).insertion

.PHONY: views-timing check-model check-model-case

views-timing: $(foreach corner,$(TIMING_CORNERS),$(call timing_lib,$(corner)) $(call timing_spef,$(corner))) \
  $(foreach mode,$(TIMING_MODES),$(TIMING_VIEWS_DIR)/$(TOP)_$(mode).sdc)

# Functional constraints without the drivers
# write_timing_model counts a driving cell on the clock port into every arc,
# so the model is written from a copy without them.
$(TIMING_MODEL_SDC): constraints/func.sdc
	mkdir -p $(dir $@)
	{ echo '# constraints/func.sdc without its set_driving_cell lines, written by make views-timing'; \
	  sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc; } > $@
	! grep -q '^[[:space:]]*set_driving_cell' $@

# One session a corner, with only that corner's Liberty loaded
$(TIMING_VIEWS_DIR)/$(TOP)_%.lib $(TIMING_VIEWS_DIR)/$(TOP)_%.spef $(TIMING_WORK_DIR)/$(TOP)_%.insertion: \
  $(TIMING_MODEL_SDC) $(TIMING_SCRIPTS) $(TIMING_FROM)
	mkdir -p $(TIMING_VIEWS_DIR) $(TIMING_WORK_DIR)
	test -f $(TIMING_DB)
	RPB_CORNER=$* RPB_IN=$(TIMING_DB) RPB_OUT=$(TIMING_WORK_DIR) RPB_MODEL_SDC=$(TIMING_MODEL_SDC) \
	  $(call pnr_run,flow/views_timing.tcl,$(TIMING_WORK_DIR)/$(TOP)_$*.log) > /dev/null \
	  || { tail -20 $(TIMING_WORK_DIR)/$(TOP)_$*.log; exit 1; }
	mv $(TIMING_WORK_DIR)/$(TOP)_$*.lib $(TIMING_WORK_DIR)/$(TOP)_$*.spef $(TIMING_VIEWS_DIR)/

# Port constraints by mode
# Each file opens with the insertion delays of every corner, which its budgets
# count from, and goes on with the committed constraints.
$(TIMING_VIEWS_DIR)/$(TOP)_%.sdc: constraints/handoff_%.sdc \
  $(foreach corner,$(TIMING_CORNERS),$(call timing_insertion,$(corner)))
	{ echo '# $(TOP), mode $*, for chip integration: written by make views-timing from'; \
	  echo '# constraints/handoff_$*.sdc and the insertion delays of the routed database'; \
	  echo ''; \
	  echo '# Early and late clock arrival at the registers behind each clock port, in ps, by corner'; \
	  echo 'set rpb_insertion [dict create]'; \
	  $(foreach corner,$(TIMING_CORNERS),\
	    while read clock value; do echo "dict set rpb_insertion $(corner) $$clock $$value"; done \
	      < $(call timing_insertion,$(corner));) \
	  echo ''; \
	  cat constraints/handoff_$*.sdc; } > $@

# Model check
# Each corner's model is timed against the routed block with the same SDC and
# that corner alone loaded. Tolerance in ps, on every setup, hold and output
# delay figure at the ports.
TIMING_CHECK_TOLERANCE ?= 3
TIMING_CHECK_CORNERS ?= $(TIMING_CORNERS)
TIMING_CHECK_DIR := $(BUILD)/checks/model
TIMING_CHECK_DB ?= $(TIMING_DB)
TIMING_CHECK_NETLIST ?=
TIMING_CHECK_SDC ?= $(TIMING_MODEL_SDC)
TIMING_CHECK_TOP ?= $(TOP)
timing_check_lib = $(or $(TIMING_CHECK_LIB_$(1)),$(call timing_lib,$(1)))
timing_check_spef = $(if $(TIMING_CHECK_NO_SPEF),,$(call timing_spef,$(1)))

check-model:
	rm -f $(TIMING_CHECK_DIR)/block_* $(TIMING_CHECK_DIR)/model_*
	mkdir -p $(TIMING_CHECK_DIR)
	@$(foreach corner,$(TIMING_CHECK_CORNERS),\
	  RPB_CORNER=$(corner) RPB_DB=$(TIMING_CHECK_DB) RPB_NETLIST=$(TIMING_CHECK_NETLIST) RPB_TOP=$(TIMING_CHECK_TOP) \
	  RPB_SPEF=$(call timing_check_spef,$(corner)) RPB_SDC=$(TIMING_CHECK_SDC) RPB_OUT=$(TIMING_CHECK_DIR)/block_$(corner).tsv \
	    $(call pnr_run,checks/model_check/ports.tcl,$(TIMING_CHECK_DIR)/block_$(corner).log) > /dev/null 2>&1; \
	  python3 checks/model_check/model_check.py wrapper --lib $(call timing_check_lib,$(corner)) \
	    --module $(TIMING_CHECK_TOP)_model --out $(TIMING_CHECK_DIR)/model_$(corner).v > /dev/null 2>&1 \
	  && RPB_CORNER=$(corner) RPB_LIBS=$(call timing_check_lib,$(corner)) RPB_NETLIST=$(TIMING_CHECK_DIR)/model_$(corner).v \
	    RPB_TOP=$(TIMING_CHECK_TOP)_model RPB_SDC=$(TIMING_CHECK_SDC) RPB_OUT=$(TIMING_CHECK_DIR)/model_$(corner).tsv \
	    $(call pnr_run,checks/model_check/ports.tcl,$(TIMING_CHECK_DIR)/model_$(corner).log) > /dev/null 2>&1;) \
	python3 checks/model_check/model_check.py compare --dir $(TIMING_CHECK_DIR) --tolerance $(TIMING_CHECK_TOLERANCE) \
	  $(foreach corner,$(TIMING_CHECK_CORNERS),--corner $(corner)=$(call timing_check_lib,$(corner)))

# The check must fail on a model with one setup arc 20 ps late, and on a
# missing corner
check-model-case:
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(MAKE) --no-print-directory check-model TIMING_CHECK_DIR=$(CHECKS_DIR)/case_model \
	  TIMING_CHECK_CORNERS=SS TIMING_CHECK_DB= TIMING_CHECK_NETLIST=$(CHECKS_CASES)/model_bad.v TIMING_CHECK_TOP=model_bad TIMING_CHECK_NO_SPEF=1 \
	  TIMING_CHECK_SDC=$(CHECKS_CASES)/model_bad.sdc TIMING_CHECK_LIB_SS=$(CHECKS_CASES)/model_bad.lib,model,\
	  '^FAIL SS input setup data_in rise' '^PASS SS output' '^MODEL FAIL')
	@$(call expect_failure,$(MAKE) --no-print-directory check-model TIMING_CHECK_DIR=$(CHECKS_DIR)/case_model_corner \
	  TIMING_CHECK_CORNERS='SS FF' TIMING_CHECK_DB= TIMING_CHECK_NETLIST=$(CHECKS_CASES)/model_bad.v TIMING_CHECK_TOP=model_bad TIMING_CHECK_NO_SPEF=1 \
	  TIMING_CHECK_SDC=$(CHECKS_CASES)/model_bad.sdc TIMING_CHECK_LIB_SS=$(CHECKS_CASES)/model_bad.lib \
	  TIMING_CHECK_LIB_FF=$(CHECKS_CASES)/missing.lib,model_corner,\
	  '^FAIL FF files' '^MODEL FAIL')
