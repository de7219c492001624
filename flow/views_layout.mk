# Hand-off views of the layout: GDS, LEF abstract, netlists and the rules report

VIEWS_DIR := $(BUILD)/views
VIEWS_FINAL := $(FINAL_DIR)
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(TOP).,gds lef v physical.v rules.txt abstract_check.txt spares.csv)
ABSTRACT_INPUTS := flow/abstract.py flow/settings.py checks/layout.py checks/rules.py checks/library.py \
  $(addprefix flow/settings/,kit.tcl rules.tcl detail.tcl power.tcl)

.PHONY: views-layout check-abstract check-abstract-case

views-layout: $(VIEWS_LAYOUT)
	@grep -E '^(RULES|ABSTRACT) ' $(VIEWS_DIR)/$(TOP).rules.txt $(VIEWS_DIR)/$(TOP).abstract_check.txt
	@grep -c ',free$$' $(VIEWS_DIR)/$(TOP).spares.csv | sed 's/^/SPARES free in the map: /'

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FINAL)/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@

# The logic netlist leaves out fill, decap and tap cells; the physical one
# keeps them and the supply connections, for LVS and power.
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).physical.v &: $(VIEWS_FINAL)/$(TOP).odb flow/views_netlist.tcl
	mkdir -p $(VIEWS_DIR)
	RPB_IN=$< RPB_OUT=$(VIEWS_DIR) $(call pnr_run,flow/views_netlist.tcl,$(VIEWS_DIR)/netlist.log) > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_FINAL)/$(TOP).def $(ABSTRACT_INPUTS)
	mkdir -p $(@D)
	python3 flow/abstract.py --def $< --top $(TOP) --out $@.part
	mv $@.part $@

# A failed report is kept beside the views under another name, so that make
# does not take it for a finished view.
$(VIEWS_DIR)/$(TOP).rules.txt: $(VIEWS_FINAL)/$(TOP).def checks/rules.py checks/layout.py checks/library.py
	mkdir -p $(@D)
	$(MAKE) --no-print-directory check-rules RULES_DEF=$< RULES_REPORT=$@.part > $(VIEWS_DIR)/rules.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|RULES)' $(VIEWS_DIR)/rules.log; mv $@.part $(VIEWS_DIR)/$(TOP).rules.failed.txt; exit 1; }
	mv $@.part $@

# Spare map, from the spare check on the final layout
$(VIEWS_DIR)/$(TOP).spares.csv: $(VIEWS_FINAL)/$(TOP).def checks/spare_reach.py checks/layout.py
	mkdir -p $(@D)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$< SPARES_MAP=$@.part > $(VIEWS_DIR)/spares.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|SPARES)' $(VIEWS_DIR)/spares.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# Abstract check
abstract_check = python3 checks/abstract_check.py --abstract $(1) --def $(2) \
  $(addprefix --lef ,$(CHECKS_LEFS)) --tracks $(CHECKS_TRACKS)

$(VIEWS_DIR)/$(TOP).abstract_check.txt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_FINAL)/$(TOP).def checks/abstract_check.py \
  checks/layout.py checks/rules.py checks/library.py
	$(call abstract_check,$<,$(VIEWS_FINAL)/$(TOP).def) > $@.part \
	  || { cat $@.part; mv $@.part $(VIEWS_DIR)/$(TOP).abstract_check.failed.txt; exit 1; }
	mv $@.part $@

check-abstract: $(VIEWS_DIR)/$(TOP).abstract_check.txt
	@cat $<

# The abstract of the small case layout must pass, and each hand-edited copy
# of it must fail on its own fault.
ABSTRACT_CASE_DEF = $(CHECKS_CASES)/abstract_layout.def
abstract_case_lef = $(CHECKS_CASES)/abstract_$(1)_bad.lef
abstract_case = $(call expect_failure,$(call abstract_check,$(abstract_case_lef),$(ABSTRACT_CASE_DEF)),abstract_$(1),$(2) '^ABSTRACT FAIL')

check-abstract-case:
	mkdir -p $(CHECKS_DIR)
	python3 flow/abstract.py --def $(ABSTRACT_CASE_DEF) --out $(CHECKS_DIR)/abstract_case.lef
	$(call abstract_check,$(CHECKS_DIR)/abstract_case.lef,$(ABSTRACT_CASE_DEF)) > $(CHECKS_DIR)/case_abstract_good.log \
	  || { cat $(CHECKS_DIR)/case_abstract_good.log; echo 'FAIL case abstract_good: the check failed'; exit 1; }
	@echo 'PASS case abstract_good: passed as expected'
	@$(call abstract_case,notch,'^FAIL notch' '^PASS outline')
	@$(call abstract_case,edge,'^FAIL pins' 'b_out: on the left edge')
	@$(call abstract_case,track,'^FAIL reserved M6' '^PASS reserved M7')
	@$(call abstract_case,outline,'^FAIL outline' '^PASS notch')
	@$(call abstract_case,symmetry,'^FAIL symmetry' 'FN: no x offset')
	@$(call abstract_case,cover,'^FAIL cover M4' '^PASS cover M5')
	@$(call abstract_case,unparsed,'^FAIL inputs' 'unparsed line')
	@$(call abstract_case,missing,'^FAIL inputs' 'No such file')
