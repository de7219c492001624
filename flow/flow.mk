# Physical flow: floorplan, placement and global route

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_NETLIST_STAMP ?= $(SYNTH_STAMP)
FLOW_SDC ?= constraints/func.sdc
FLOW_SETTINGS := $(sort $(wildcard flow/settings/*.tcl))
FLOW_COMMON := flow/libraries.tcl flow/settings.py tools/pnr.mk $(FLOW_SETTINGS)
PNR_THREADS ?= $(THREADS)

# A trial die {width height} in um, in place of the outline formula
FLOW_DIE ?=

FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
GRT_DIR := $(BUILD)/grt

FLOORPLAN_STAMP := $(call stamp_of,$(FLOORPLAN_DIR),$(FLOW_COMMON) $(FLOW_SDC) flow/floorplan.py \
  flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/notch.tcl flow/taps.tcl flow/pdn.tcl \
  flow/scan_swap.tcl,$(FLOW_NETLIST_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS) die=$(FLOW_DIE))
PLACE_STAMP := $(call stamp_of,$(PLACE_DIR),$(FLOW_COMMON) $(FLOW_SDC) flow/place.tcl flow/padding.tcl \
  flow/scan_stitch.tcl flow/report.tcl flow/ir.tcl,$(FLOORPLAN_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS))
GRT_STAMP := $(call stamp_of,$(GRT_DIR),$(FLOW_COMMON) $(FLOW_SDC) flow/grt.tcl flow/report.tcl,\
  $(PLACE_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS))

.PHONY: floorplan place grt check-floorplan pictures

floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
	@cat $(PLACE_DIR)/timing.txt
grt: $(GRT_STAMP)
	@cat $(GRT_DIR)/timing.txt

$(FLOORPLAN_DIR)/$(TOP).def $(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_STAMP)
$(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).v $(PLACE_DIR)/$(TOP).odb: $(PLACE_STAMP)
$(GRT_DIR)/$(TOP).def $(GRT_DIR)/$(TOP).odb: $(GRT_STAMP)

$(FLOORPLAN_STAMP): $(FLOW_NETLIST_STAMP)
	rm -rf $(FLOORPLAN_DIR)
	mkdir -p $(FLOORPLAN_DIR)
	python3 flow/floorplan.py --netlist $(FLOW_NETLIST) --top $(TOP) --out $(FLOORPLAN_DIR) \
	  $(if $(strip $(FLOW_DIE)),--die $(FLOW_DIE)) | tee $(FLOORPLAN_DIR)/outline.txt
	RPB_OUT=$(FLOORPLAN_DIR) RPB_NETLIST=$(FLOW_NETLIST) RPB_SDC=$(FLOW_SDC) \
	  $(call pnr_run,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) > /dev/null \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	RPB_OUT=$(PLACE_DIR) RPB_IN=$(FLOORPLAN_DIR)/$(TOP).odb RPB_SDC=$(FLOW_SDC) \
	  $(call pnr_run,flow/place.tcl,$(PLACE_DIR)/place.log) > /dev/null \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	$(call pnr_check_sdc,$(PLACE_DIR)/place.log)
	touch $@

$(GRT_STAMP): $(PLACE_STAMP)
	rm -rf $(GRT_DIR)
	mkdir -p $(GRT_DIR)
	RPB_OUT=$(GRT_DIR) RPB_IN=$(PLACE_DIR)/$(TOP).odb RPB_SDC=$(FLOW_SDC) \
	  $(call pnr_run,flow/grt.tcl,$(GRT_DIR)/grt.log) > /dev/null \
	  || { tail -20 $(GRT_DIR)/grt.log; exit 1; }
	touch $@

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_STAMP)
	python3 checks/floorplan_check.py --def $(PLACE_DIR)/$(TOP).def \
	  --outline $(FLOORPLAN_DIR)/outline.json

pictures: $(PLACE_STAMP)
	RPB_DEF=$(abspath $(FLOORPLAN_DIR)/$(TOP).def) RPB_PICTURE=$(abspath $(FLOORPLAN_DIR)/$(TOP).png) \
	  $(VIEWER) flow/picture.tcl > /dev/null
	RPB_DEF=$(abspath $(PLACE_DIR)/$(TOP).def) RPB_PICTURE=$(abspath $(PLACE_DIR)/$(TOP).png) \
	  $(VIEWER) flow/picture.tcl > /dev/null

# The check must fail on a floorplan case that breaks each target
.PHONY: check-floorplan-case
check-floorplan-case:
	! python3 checks/floorplan_check.py --def tests/cases/floorplan_bad.def \
	  --outline tests/cases/floorplan_bad.json
