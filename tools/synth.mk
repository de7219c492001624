# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# READS=N synthesizes a copy of the package with that many outstanding reads;
# the files in rtl/ are left as they are.
READS ?=
ifeq ($(strip $(READS)),)
SYNTH_SOURCES := $(RTL_FILES)
else
SYNTH_SOURCES := $(SYNTH_DIR)/rtl/rpb_pkg.sv $(filter-out rtl/rpb_pkg.sv,$(RTL_FILES))
endif

SYNTH_STAMP := $(call stamp_of,$(SYNTH_DIR),$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),READS=$(READS) $(SYNTH_VERSION))

synth: $(SYNTH_STAMP)
	@cat $(SYNTH_DIR)/summary.txt

$(SYNTH_NETLIST): $(SYNTH_STAMP)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
ifneq ($(strip $(READS)),)
	mkdir -p $(SYNTH_DIR)/rtl
	sed -E 's/(localparam int READS = )[0-9]+;/\1$(READS);/' rtl/rpb_pkg.sv > $(SYNTH_DIR)/rtl/rpb_pkg.sv
	grep -q 'localparam int READS = $(READS);' $(SYNTH_DIR)/rtl/rpb_pkg.sv
endif
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@if grep -h 'SDC-002' $(SYNTH_DIR)/synth.log; then echo 'a constraint failed or matched nothing'; exit 1; fi
	touch $@
	touch -r $@ $(SYNTH_NETLIST)
