# Equivalence of the flow's last netlist with the RTL, by eqcheck

EQCHECK_NETLIST ?= $(BUILD)/place/$(TOP).v
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQCHECK_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_64x28,$(EQCHECK_KIT)/$(macro).lib)

# Where the RTL leaves a value open (an x, a read past the end of an array),
# the job takes golden_x: dont_care, so that the netlist may hold any value
# there. Otherwise it must agree whatever the x of the RTL holds.
# The RTL ties scan_out to 0 and the stitched netlist drives it from the
# chains, so the port is taken off the reference and off a copy of the netlist.
# eqcheck refuses paths through a link and inputs in its working folder: the
# job runs in the real folder behind build/, with its inputs in in/.
equivalence: $(EQCHECK_NETLIST) $(SYNTH_STAMP)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in/lib
	for lib in $(EQCHECK_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(EQCHECK_DIR)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(EQCHECK_DIR)/in/lib/ ;; esac ; \
	done
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  -o $(EQCHECK_DIR)/in/ref.v --findings $(EQCHECK_DIR)/in/findings.txt $(SYNTH_SOURCES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_ports.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp tools/eqcheck.yaml $(EQCHECK_DIR)/job.yaml
	@if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/findings.txt; then \
	  echo 'the RTL leaves the values above open, so the netlist may take any of them'; \
	  sed -i 's/^golden_x: free$$/golden_x: dont_care/' $(EQCHECK_DIR)/job.yaml; \
	fi
	cd $$(realpath $(EQCHECK_DIR)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status; }
