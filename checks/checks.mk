# The project's own sign-off checks: rules report, clock tree, Vt share, scan shift, four-state run,
# and the area and power breakdown

BUILD ?= build/rpb
TOP ?= rpb_top
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

ifndef CHECKS_TOOLS
include tools/checks.mk
endif

.PHONY: check-rules check-clock check-vt check-scan-shift check-xprop check-spares report-breakdown check-cases check-breakdown-case

CHECKS_DIR := $(BUILD)/checks
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_MACROS := fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_64x28
CHECKS_TECH_LEF := $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef
CHECKS_CELL_LEFS := $(foreach vt,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_MACRO_LEFS := $(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/lef/$(macro).lef)
CHECKS_LEFS := $(CHECKS_TECH_LEF) $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)
# The kit holds two releases of some views at the fast corner, so each group is named with its release
CHECKS_LIB_GROUPS := AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123
checks_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(CHECKS_LIB_GROUPS),\
  $(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib*)))
CHECKS_MACRO_LIBS := $(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/lib/NLDM/$(macro).lib)
CHECKS_TRACKS := $(CHECKS_KIT)/openRoad/make_tracks.tcl
CHECKS_MODELS := $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020,\
  $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_$(group).v) $(CHECKS_KIT)/verilog/stdcell/empty.v
CHECKS_CASES := tests/cases/checks

# Signed-off layout and netlist: the flow's final one
CHECK_LAYOUT_DIR := $(BUILD)/final
CHECK_DEF ?= $(CHECK_LAYOUT_DIR)/$(TOP).def
CHECK_NETLIST ?= $(CHECK_LAYOUT_DIR)/$(TOP).v
CHECK_SPEF ?= $(CHECK_LAYOUT_DIR)/$(TOP).spef

# Manufacturability rules
RULES_DEF ?= $(CHECK_DEF)
RULES_REPORT ?= $(CHECK_LAYOUT_DIR)/rules_report.txt
RULES_CLOCKS ?= clk_core clk_fab

check-rules:
	mkdir -p $(dir $(RULES_REPORT))
	python3 checks/rules.py --def $(RULES_DEF) $(addprefix --lef ,$(CHECKS_TECH_LEF) $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)) \
	  $(addprefix --liberty ,$(call checks_libs,SS)) --tracks $(CHECKS_TRACKS) \
	  $(addprefix --clock ,$(RULES_CLOCKS)) --report $(RULES_REPORT)

# Clock tree
# Each corner and mode is timed in a session of its own. The slow corner is the
# one whose skew and insertion delay are judged.
CLOCK_DEF ?= $(CHECK_DEF)
CLOCK_SPEF ?= $(CHECK_SPEF)
CLOCK_CORNERS ?= SS TT FF
CLOCK_MODES ?= func shift
CLOCK_SLOW_CORNER := SS
clock_spef = $(or $(CLOCK_SPEF_$(1)),$(CLOCK_SPEF))
clock_sdc = $(if $(CLOCK_SDC),$(CLOCK_SDC),constraints/$(1).sdc)

check-clock:
	mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	  CHECK_CORNER=$(corner) CHECK_MODE=$(mode) CHECK_SLOW_CORNER=$(CLOCK_SLOW_CORNER) \
	  CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(call clock_spef,$(corner)) CHECK_SDC=$(call clock_sdc,$(mode)) \
	  CHECK_LEFS="$(CHECKS_LEFS)" CHECK_LIBS="$(call checks_libs,$(corner)) $(CHECKS_MACRO_LIBS)" \
	  $(CHECK_TIMER) checks/clock_tree.tcl > $(CHECKS_DIR)/clock_$(mode)_$(corner).log 2>&1; \
	  grep -E '^(PASS|FAIL|INFO|  over )' $(CHECKS_DIR)/clock_$(mode)_$(corner).log; \
	  grep -qx 'CLOCK $(mode) $(corner) PASS' $(CHECKS_DIR)/clock_$(mode)_$(corner).log \
	    || { status=1; grep -E '^(CLOCK|Error|\[ERROR)' $(CHECKS_DIR)/clock_$(mode)_$(corner).log; };)) \
	if [ $$status -eq 0 ]; then echo 'CLOCK PASS'; else echo 'CLOCK FAIL'; exit 1; fi

# Vt share
VT_DEF ?= $(CHECK_DEF)

check-vt:
	python3 checks/vt_share.py --def $(VT_DEF) $(addprefix --lef ,$(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS))

# Scan shift
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_DIR := $(CHECKS_DIR)/scan_shift

$(CHECKS_DIR)/cells.v: checks/scan_shift/cell_models.py
	mkdir -p $(dir $@)
	python3 checks/scan_shift/cell_models.py --out $@ $(CHECKS_MODELS)

check-scan-shift: $(CHECKS_DIR)/cells.v
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	@status=0; \
	python3 checks/scan_shift/chains.py --netlist $(SCAN_NETLIST) --top $(TOP) \
	  $(addprefix --liberty ,$(call checks_libs,SS)) --out $(SCAN_DIR) || status=1; \
	if [ -s $(SCAN_DIR)/dut.svh ]; then \
	  $(CHECK_SIM_NETLIST) $(CHECK_SIM_INCLUDE)$(SCAN_DIR) $(CHECKS_DIR)/cells.v $(SCAN_NETLIST) tb/macros/*.sv \
	    checks/scan_shift/scan_shift_tb.sv $(CHECK_SIM_TOP) scan_shift_tb > $(SCAN_DIR)/shift.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|SCAN|  chain)' $(SCAN_DIR)/shift.log; \
	  grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/shift.log || { status=1; tail -5 $(SCAN_DIR)/shift.log; }; \
	else status=1; fi; \
	if [ $$status -eq 0 ]; then echo 'SCAN PASS'; else echo 'SCAN FAIL'; exit 1; fi

# Four-state run
XPROP_NETLIST ?= $(CHECK_NETLIST)
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_RTL ?= rtl/rpb_pkg.sv $(filter-out rtl/rpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_RTL_MODELS := $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-xprop: $(CHECKS_DIR)/cells.v
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)
	@status=0; \
	$(CHECK_SIM) $(XPROP_RTL) tb/macros/*.sv $(CHECK_SIM_LIBRARY) $(XPROP_RTL_MODELS) checks/xprop/xprop_tb.sv \
	  $(CHECK_SIM_TOP) xprop_tb > $(XPROP_DIR)/rtl.log 2>&1 || status=1; \
	echo 'RTL:'; grep -E '^(PASS|FAIL|XPROP|  )|ERROR' $(XPROP_DIR)/rtl.log | head -40; \
	grep -qx 'XPROP PASS' $(XPROP_DIR)/rtl.log || status=1; \
	$(CHECK_SIM_NETLIST) $(CHECKS_DIR)/cells.v $(XPROP_NETLIST) tb/macros/*.sv checks/xprop/xprop_tb.sv \
	  $(CHECK_SIM_TOP) xprop_tb > $(XPROP_DIR)/netlist.log 2>&1 || status=1; \
	echo 'Netlist $(XPROP_NETLIST):'; grep -E '^(PASS|FAIL|XPROP|  )|ERROR' $(XPROP_DIR)/netlist.log | head -40; \
	grep -qx 'XPROP PASS' $(XPROP_DIR)/netlist.log || status=1; \
	if [ $$status -eq 0 ]; then echo 'XPROP PASS'; else echo 'XPROP FAIL'; exit 1; fi

# Spare cells
# On the flow's own layout every spare must still be free. After an ECO, which
# uses some, give SPARES_ALL_FREE= and the map marks them.
SPARES_DEF ?= $(CHECK_DEF)
SPARES_MAP ?= $(CHECKS_DIR)/spare_map.csv
SPARES_ALL_FREE ?= --all-free

check-spares:
	mkdir -p $(dir $(SPARES_MAP))
	python3 checks/spare_reach.py --def $(SPARES_DEF) $(addprefix --lef ,$(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)) \
	  $(SPARES_ALL_FREE) --map $(SPARES_MAP)

# Area and power by cell class
# The power comes from the per-instance table that sign-off's power step writes
# into its own folder, which is build/signoff/rpb whatever BUILD is.
BREAKDOWN_NETLIST ?= $(CHECK_NETLIST)
BREAKDOWN_DEF ?= $(CHECK_DEF)
BREAKDOWN_POWER ?= build/signoff/rpb/power/instances.tsv
BREAKDOWN_LEFS ?= $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)
BREAKDOWN_LIBS ?= $(call checks_libs,TT)
BREAKDOWN_FIGURES ?= signoff/rpb.limits.toml
BREAKDOWN_CLOCKS ?= clk_core clk_fab
BREAKDOWN_REPORT ?= $(CHECKS_DIR)/power_breakdown.txt

report-breakdown:
	mkdir -p $(dir $(BREAKDOWN_REPORT))
	python3 checks/power_breakdown.py --netlist $(BREAKDOWN_NETLIST) --def $(BREAKDOWN_DEF) \
	  --power $(BREAKDOWN_POWER) --top $(TOP) $(addprefix --clock ,$(BREAKDOWN_CLOCKS)) $(addprefix --lef ,$(BREAKDOWN_LEFS)) \
	  $(addprefix --liberty ,$(BREAKDOWN_LIBS)) --macro-figures $(BREAKDOWN_FIGURES) --report $(BREAKDOWN_REPORT)

# Bad inputs
# Each check runs on its case in tests/cases/checks and must fail there, with
# the named item failing. A check that passes on its case fails this target.
expect_failure = { if $(1) > $(CHECKS_DIR)/case_$(2).log 2>&1; then echo 'FAIL case $(2): the check passed'; exit 1; fi; \
  for line in $(3); do grep -q "$$line" $(CHECKS_DIR)/case_$(2).log \
    || { echo "FAIL case $(2): no line '$$line'"; exit 1; }; done; echo 'PASS case $(2): failed as expected'; }

check-cases: $(CHECKS_DIR)/cells.v check-breakdown-case
	mkdir -p $(CHECKS_DIR)/case_scan $(CHECKS_DIR)/case_xprop
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk check-rules RULES_DEF=$(CHECKS_CASES)/rules_bad.def \
	  RULES_CLOCKS=clk_core RULES_REPORT=$(CHECKS_DIR)/case_rules_report.txt,rules,\
	  '^FAIL tracks M6' '^PASS tracks M7' '^FAIL clock clk_core' '^FAIL padding' '^RULES FAIL')
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk check-clock CLOCK_DEF=$(CHECKS_CASES)/clock_bad.def \
	  CLOCK_SPEF=$(CHECKS_CASES)/clock_bad.spef CLOCK_SDC=$(CHECKS_CASES)/clock_bad.sdc CLOCK_CORNERS=SS CLOCK_MODES=func,clock,\
	  '^FAIL clock func SS clk_core skew' '^FAIL clock func SS clk_core insertion' '^FAIL clock func SS clk_core clock-path slew' '^CLOCK FAIL')
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk check-clock CLOCK_DEF=$(CHECKS_CASES)/clock_bad.def \
	  CLOCK_SPEF=$(CHECKS_CASES)/missing.spef CLOCK_SDC=$(CHECKS_CASES)/clock_bad.sdc CLOCK_CORNERS=SS CLOCK_MODES=func,clock_missing,\
	  '^FAIL clock func SS inputs')
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk check-clock CLOCK_DEF=$(CHECKS_CASES)/clock_gate_bad.def \
	  CLOCK_SPEF=$(CHECKS_CASES)/clock_gate_bad.spef CLOCK_SDC=$(CHECKS_CASES)/clock_gate_bad.sdc CLOCK_CORNERS=SS CLOCK_MODES=shift,clock_gate,\
	  '^FAIL clock shift SS register clock pins: 1 of 5 reached from no clock port reg_stray/CLK' \
	  '^INFO clock shift SS case analysis on scan_en released' \
	  '^FAIL clock shift SS clock gates: 1 test pins held at 1 by logic. such as gate_tied/SE' \
	  '^FAIL clock shift SS clk_core arrivals: 2 of 4 sinks' 'to reg_open/CLK.. insertion [0-9.]* ps. over 2 of 4 sinks' '^CLOCK FAIL')
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk check-vt VT_DEF=$(CHECKS_CASES)/vt_bad.def,vt,\
	  '^FAIL vt_share' '^VT FAIL')
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk check-scan-shift BUILD=$(CHECKS_DIR)/case_scan \
	  SCAN_NETLIST=$(CHECKS_CASES)/scan_shift_bad.v,scan,\
	  '^FAIL chain balance' '^FAIL shift chain 7' '^SCAN FAIL')
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk check-spares SPARES_DEF=$(CHECKS_CASES)/spares_bad.def \
	  SPARES_MAP=$(CHECKS_DIR)/case_spares.csv,spares,\
	  '^FAIL ties' '^FAIL reach xor2' '^FAIL reach flop' '^PASS reach nor2' '^SPARES FAIL')
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk check-xprop BUILD=$(CHECKS_DIR)/case_xprop \
	  XPROP_RTL=$(CHECKS_CASES)/xprop_bad_top.sv XPROP_NETLIST=$(CHECKS_CASES)/xprop_bad_top.sv,xprop,\
	  '^FAIL xprop core outputs' '^XPROP FAIL')

# The case has a power table that misses an instance and has a short line. It
# reads only the libraries of its own cells to stay quick.
check-breakdown-case:
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(MAKE) --no-print-directory -f checks/checks.mk report-breakdown \
	  BREAKDOWN_NETLIST=$(CHECKS_CASES)/breakdown_bad.v BREAKDOWN_DEF=$(CHECKS_CASES)/breakdown_bad.def \
	  BREAKDOWN_POWER=$(CHECKS_CASES)/breakdown_bad.tsv BREAKDOWN_LEFS=$(word 1,$(CHECKS_CELL_LEFS)) \
	  BREAKDOWN_LIBS="$(filter %_INVBUF_RVT_TT_nldm_220122.lib.gz %_SEQ_RVT_TT_nldm_220123.lib,$(call checks_libs,TT))" \
	  BREAKDOWN_CLOCKS=clk_core BREAKDOWN_REPORT=$(CHECKS_DIR)/case_breakdown.txt,breakdown,\
	  '^FAIL power table lines: 1 not parsed' '^FAIL power table instances: 2 instances of the layout' '^BREAKDOWN FAIL')
