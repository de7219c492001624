# Physical flow: floorplan, placement, clock tree, routing and the final layout

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_NETLIST_STAMP ?= $(SYNTH_STAMP)
FLOW_SDC ?= constraints/func.sdc
# Scan shift, whose hold paths the repairs after the tree also see
FLOW_SHIFT_SDC ?= constraints/shift.sdc
# Settings by stage: a stage is redone only when those that it reads change
FLOW_SETTINGS := $(addprefix flow/settings/,kit.tcl floorplan.tcl power.tcl rules.tcl place.tcl route.tcl)
FLOW_COMMON := flow/libraries.tcl flow/settings.py tools/pnr.mk $(FLOW_SETTINGS)

# A trial die {width height} in um, in place of the outline formula
FLOW_DIE ?=

FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
GRT_DIR := $(BUILD)/grt
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ROUTE_ECO_DIR := $(BUILD)/route_eco
FINAL_DIR := $(BUILD)/final

FLOORPLAN_STAMP := $(call stamp_of,$(FLOORPLAN_DIR),$(FLOW_COMMON) $(FLOW_SDC) flow/floorplan.py \
  flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/notch.tcl flow/mouths.tcl flow/taps.tcl flow/pdn.tcl \
  flow/scan_swap.tcl $(PNR_HOOKS),$(FLOW_NETLIST_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS) die=$(FLOW_DIE))
PLACE_STAMP := $(call stamp_of,$(PLACE_DIR),$(FLOW_COMMON) $(FLOW_SDC) flow/place.tcl flow/padding.tcl \
  flow/scan_stitch.tcl flow/spares.tcl flow/case_tree.tcl flow/report.tcl flow/ir.tcl flow/repair.tcl $(PNR_HOOKS),$(FLOORPLAN_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS))
GRT_STAMP := $(call stamp_of,$(GRT_DIR),$(FLOW_COMMON) $(FLOW_SDC) flow/grt.tcl flow/report.tcl,\
  $(PLACE_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS))
CTS_STAMP := $(call stamp_of,$(CTS_DIR),$(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/settings/cts.tcl flow/settings/detail.tcl flow/cts.tcl flow/scan_order.tcl flow/corners.tcl flow/case_free.sdc flow/padding.tcl \
  flow/repair.tcl flow/report.tcl $(PNR_HOOKS),$(PLACE_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS))
ROUTE_STAMP := $(call stamp_of,$(ROUTE_DIR),$(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/settings/cts.tcl flow/settings/detail.tcl flow/route.tcl flow/corners.tcl flow/case_free.sdc flow/padding.tcl \
  flow/repair.tcl flow/report.tcl $(PNR_HOOKS),$(CTS_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS))
ROUTE_ECO_STAMP := $(call stamp_of,$(ROUTE_ECO_DIR),$(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/settings/cts.tcl flow/settings/detail.tcl flow/route_eco.tcl flow/corners.tcl flow/case_free.sdc flow/padding.tcl \
  flow/repair.tcl flow/report.tcl $(PNR_HOOKS),$(ROUTE_STAMP) $(PNR_VERSION) threads=$(PNR_THREADS))
FINAL_STAMP := $(call stamp_of,$(FINAL_DIR),flow/gds.py flow/settings/kit.tcl,$(ROUTE_ECO_STAMP))

.PHONY: floorplan place grt cts route route-eco final check-floorplan pictures

floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
	@cat $(PLACE_DIR)/timing.txt
grt: $(GRT_STAMP)
	@cat $(GRT_DIR)/timing.txt
cts: $(CTS_STAMP)
	@cat $(CTS_DIR)/timing.txt $(CTS_DIR)/hold.txt
route: $(ROUTE_STAMP)
	@cat $(ROUTE_DIR)/timing.txt $(ROUTE_DIR)/hold.txt
route-eco: $(ROUTE_ECO_STAMP)

final: $(FINAL_STAMP)

$(FLOORPLAN_DIR)/$(TOP).def $(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_STAMP)
$(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).v $(PLACE_DIR)/$(TOP).odb: $(PLACE_STAMP)
$(GRT_DIR)/$(TOP).def $(GRT_DIR)/$(TOP).odb: $(GRT_STAMP)
$(CTS_DIR)/$(TOP).odb: $(CTS_STAMP)
$(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).def: $(ROUTE_STAMP)
$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds: $(FINAL_STAMP)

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

$(CTS_STAMP): $(PLACE_STAMP)
	rm -rf $(CTS_DIR)
	mkdir -p $(CTS_DIR)
	RPB_OUT=$(CTS_DIR) RPB_IN=$(PLACE_DIR)/$(TOP).odb RPB_SDC=$(FLOW_SDC) RPB_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
	  $(call pnr_run,flow/cts.tcl,$(CTS_DIR)/cts.log) > /dev/null \
	  || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -rf $(ROUTE_DIR)
	mkdir -p $(ROUTE_DIR)
	RPB_OUT=$(ROUTE_DIR) RPB_IN=$(CTS_DIR)/$(TOP).odb RPB_SDC=$(FLOW_SDC) RPB_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
	  $(call pnr_run,flow/route.tcl,$(ROUTE_DIR)/route.log) > /dev/null \
	  || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	touch $@

# Hold ECO on the routed database
$(ROUTE_ECO_STAMP): $(ROUTE_STAMP)
	rm -rf $(ROUTE_ECO_DIR)
	mkdir -p $(ROUTE_ECO_DIR)
	RPB_OUT=$(ROUTE_ECO_DIR) RPB_IN=$(ROUTE_DIR)/$(TOP).odb RPB_SDC=$(FLOW_SDC) RPB_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
	  $(call pnr_run,flow/route_eco.tcl,$(ROUTE_ECO_DIR)/route_eco.log) > /dev/null \
	  || { tail -20 $(ROUTE_ECO_DIR)/route_eco.log; exit 1; }
	cat $(ROUTE_ECO_DIR)/route_eco.txt
	touch $@

# The final database, netlist and DEF come from the hold ECO; the GDS is
# merged from the DEF with the kit's cell layouts.
$(FINAL_STAMP): $(ROUTE_ECO_STAMP)
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	cp $(addprefix $(ROUTE_ECO_DIR)/$(TOP).,odb def v sdc spef) $(FINAL_DIR)/
	python3 flow/gds.py --def $(FINAL_DIR)/$(TOP).def --out $(FINAL_DIR)/$(TOP).gds --work $(FINAL_DIR)/gds \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	touch $@

# Metal-only ECO
# Applies the change file ECO_CHANGE through spare cells to the routed block,
# in a folder of its own. It starts from the flow's final stage, or from the
# routed folder ECO_FROM (which holds rpb_top.odb and its stamp). Sign-off and
# the views read the flow's final layout.
ECO_CHANGE ?=
ECO_FROM ?=
ECO_DIR := $(BUILD)/eco
SIGNED_DIR := $(FINAL_DIR)
ECO_START := $(or $(ECO_FROM),$(FINAL_DIR))
ECO_START_STAMP := $(if $(ECO_FROM),$(wildcard $(ECO_FROM)/stamp.*),$(FINAL_STAMP))
ECO_STAMP := $(call stamp_of,$(ECO_DIR),$(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/settings/cts.tcl \
  flow/settings/detail.tcl flow/settings/eco.tcl flow/eco.tcl flow/eco_timing.tcl flow/eco_hold.py flow/eco_route.tcl \
  flow/eco_finish.tcl flow/eco_wires.py flow/corners.tcl flow/case_free.sdc flow/gds.py $(PNR_HOOKS) $(ECO_CHANGE),$(notdir $(ECO_START_STAMP)) $(PNR_VERSION) threads=$(PNR_THREADS))

.PHONY: eco check-eco
eco: $(ECO_STAMP)
	@cat $(ECO_DIR)/eco.txt

$(addprefix $(ECO_DIR)/$(TOP).,odb def v sdc spef gds): $(ECO_STAMP)

# The first session makes the change and writes the patched DEF. Each patch
# net keeps the wires that still serve it, and the scratch session routes the
# rest of it with every other net held as special wires. The last session puts
# those wires on the start database with the same edits. Any net outside the
# patch whose wires differ from the start fails the stage, and so does a patch
# net whose wires above the top layer changed.
$(ECO_STAMP): $(ECO_START_STAMP) $(ECO_CHANGE)
	@test -n "$(ECO_CHANGE)" || { echo "eco: give the change file as ECO_CHANGE"; exit 1; }
	@test -n "$(ECO_START_STAMP)" || { echo "eco: $(ECO_START) has no stamp of a finished stage"; exit 1; }
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/scratch
	start=$$(date +%s); \
	RPB_OUT=$(ECO_DIR) RPB_IN=$(ECO_START)/$(TOP).odb RPB_ECO_CHANGE=$(ECO_CHANGE) \
	  RPB_SDC=$(FLOW_SDC) RPB_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
	  $(call pnr_run,flow/eco.tcl,$(ECO_DIR)/eco.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
	python3 flow/eco_hold.py hold --def $(ECO_DIR)/patched.def --layers $(ECO_DIR)/layers.txt \
	  --pins $(ECO_DIR)/pins.txt --patch-nets $(ECO_DIR)/patch_nets.txt --out $(ECO_DIR)/scratch/held.def \
	  --kept $(ECO_DIR)/kept.def --summary $(ECO_DIR)/kept.txt --owners $(ECO_DIR)/owners.txt \
	  --held-shapes $(ECO_DIR)/held_shapes.txt > $(ECO_DIR)/hold.log || { cat $(ECO_DIR)/hold.log; exit 1; }; \
	RPB_OUT=$(ECO_DIR)/scratch RPB_IN=$(ECO_DIR)/scratch/held.def RPB_OWNERS=$(ECO_DIR)/owners.txt \
	  $(call pnr_run,flow/eco_route.tcl,$(ECO_DIR)/scratch/route.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/scratch/route.log; exit 1; }; \
	python3 flow/eco_hold.py take --def $(ECO_DIR)/scratch/routed.def --kept $(ECO_DIR)/kept.def --layers $(ECO_DIR)/layers.txt \
	  --out $(ECO_DIR)/patch_wires.def || exit 1; \
	RPB_OUT=$(ECO_DIR) RPB_IN=$(ECO_START)/$(TOP).odb RPB_SDC=$(FLOW_SDC) RPB_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
	  $(call pnr_run,flow/eco_finish.tcl,$(ECO_DIR)/eco_finish.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/eco_finish.log; exit 1; }; \
	{ echo; python3 flow/eco_wires.py --start $(ECO_START)/$(TOP).def --final $(ECO_DIR)/$(TOP).def \
	  --patch-nets $(ECO_DIR)/patch_nets.txt --expected $(ECO_DIR)/patch_wires.def \
	  --layers $(ECO_DIR)/layers.txt; } > $(ECO_DIR)/wires.txt \
	  || { cat $(ECO_DIR)/wires.txt; exit 1; }; \
	python3 flow/gds.py --def $(ECO_DIR)/$(TOP).def --out $(ECO_DIR)/$(TOP).gds --work $(ECO_DIR)/gds \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }; \
	echo "Run time with the GDS: $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/eco.txt
	cat $(ECO_DIR)/wires.txt >> $(ECO_DIR)/eco.txt
	touch $@

# The ECO's own sign-off: the frozen check against its start, and the rules
# report on its layout. Neither is part of make signoff.
ECO_SIGNOFF_CONFIG ?= signoff/eco_trial.toml
ECO_FROZEN_OUT ?= build/signoff/eco_frozen

check-eco:
	@test -n "$(wildcard $(ECO_DIR)/stamp.*)" || { echo "eco: $(ECO_DIR) holds no finished ECO"; exit 1; }
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D start=$(ECO_START) --only frozen --out $(ECO_FROZEN_OUT) || status=1; \
	$(MAKE) --no-print-directory check-rules RULES_DEF=$(ECO_DIR)/$(TOP).def RULES_REPORT=$(ECO_DIR)/rules_report.txt || status=1; \
	exit $$status

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_STAMP)
	python3 checks/floorplan_check.py --def $(PLACE_DIR)/$(TOP).def \
	  --outline $(FLOORPLAN_DIR)/outline.json

pictures: $(PLACE_STAMP)
	RPB_DEF=$(abspath $(FLOORPLAN_DIR)/$(TOP).def) RPB_PICTURE=$(abspath $(FLOORPLAN_DIR)/$(TOP).png) \
	  $(VIEWER) flow/picture.tcl > /dev/null
	RPB_DEF=$(abspath $(PLACE_DIR)/$(TOP).def) RPB_PICTURE=$(abspath $(PLACE_DIR)/$(TOP).png) \
	  $(VIEWER) flow/picture.tcl > /dev/null

# Layout and congestion after global route, also when the stage failed on overflow
MACRO_LEFS = $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: grt-pictures
grt-pictures:
	RPB_DEF=$(abspath $(GRT_DIR)/$(TOP).def) RPB_PICTURE=$(abspath $(GRT_DIR)/$(TOP).png) \
	  $(VIEWER) flow/picture.tcl > /dev/null
	python3 flow/congestion_picture.py --def $(GRT_DIR)/$(TOP).def --report $(GRT_DIR)/congestion.rpt \
	  --lef $(MACRO_LEFS) --out $(GRT_DIR)/congestion.png

# The signed-off L with its notch, the used spares and every signal pin in its port group's colour
.PHONY: layout-picture
layout-picture: $(FINAL_STAMP)
	python3 flow/layout_picture.py --def $(SIGNED_DIR)/$(TOP).def --lef $(MACRO_LEFS) \
	  --out $(SIGNED_DIR)/$(TOP)_pins.png

.PHONY: route-pictures
route-pictures: $(ROUTE_STAMP)
	python3 flow/congestion_picture.py --def $(ROUTE_DIR)/$(TOP).def --report $(ROUTE_DIR)/congestion.rpt \
	  --lef $(MACRO_LEFS) --out $(ROUTE_DIR)/congestion.png

# The check must fail on a floorplan case that breaks each target
.PHONY: check-floorplan-case
check-floorplan-case:
	! python3 checks/floorplan_check.py --def tests/cases/floorplan_bad.def \
	  --outline tests/cases/floorplan_bad.json
