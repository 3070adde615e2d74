# Top-level tool steps

GATESYN ?= gatesyn
LAYPNR ?= laypnr
ECHO_CANCELLER_THREADS ?= 4
ECHO_CANCELLER_BUILD ?= build/echo_canceller
ECHO_CANCELLER_SDC ?= constraints/echo_canceller.sdc
ECHO_CANCELLER_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/echo_canceller.json"))["files"]))')
ECHO_CANCELLER_PARTITION ?= $(abspath build/carrier_canceller/abstract)
ECHO_CANCELLER_RESULTS = $(ECHO_CANCELLER_BUILD)/results/ihp-sg13g2/echo_canceller/base
ECHO_CANCELLER_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
ECHO_CANCELLER_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECHO_CANCELLER_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Partition views, else a black box
ifneq ($(wildcard $(ECHO_CANCELLER_PARTITION)/carrier_canceller_slow.lib),)
ECHO_CANCELLER_PARTITION_VIEWS = -lib $(ECHO_CANCELLER_PARTITION)/carrier_canceller_slow.lib \
    -lef $(ECHO_CANCELLER_PARTITION)/carrier_canceller.lef
else
ECHO_CANCELLER_PARTITION_VIEWS = -blackbox carrier_canceller
endif

# Layout flow
# Naming both synthesis results with -o keeps the flow from rebuilding them on every call.
ECHO_CANCELLER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/echo_canceller/config.mk) \
    WORK_HOME=$(abspath $(ECHO_CANCELLER_BUILD)) \
    PARTITION_VIEWS=$(ECHO_CANCELLER_PARTITION) \
    SDC_FILE=$(abspath $(ECHO_CANCELLER_SDC)) \
    OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
    NUM_CORES=$(ECHO_CANCELLER_THREADS) \
    -o $(abspath $(ECHO_CANCELLER_RESULTS))/1_2_yosys.v \
    -o $(abspath $(ECHO_CANCELLER_RESULTS))/1_2_yosys.sdc

.PHONY: echo_canceller-synth echo_canceller-floorplan echo_canceller-place

# Top synthesis
echo_canceller-synth:
	mkdir -p $(ECHO_CANCELLER_BUILD)/synth
	$(GATESYN) tools/synthesize.tcl -top echo_canceller -sdc $(ECHO_CANCELLER_SDC) \
	    -out $(ECHO_CANCELLER_BUILD)/synth -threads $(ECHO_CANCELLER_THREADS) \
	    -lib $(ECHO_CANCELLER_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(foreach sram,$(ECHO_CANCELLER_SRAMS),-lib $(ECHO_CANCELLER_SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
	    -lef $(ECHO_CANCELLER_KIT)/lef/sg13g2_tech.lef -lef $(ECHO_CANCELLER_KIT)/lef/sg13g2_stdcell.lef \
	    $(foreach sram,$(ECHO_CANCELLER_SRAMS),-lef $(ECHO_CANCELLER_SRAM_VIEWS)/lef/$(sram).lef) \
	    $(ECHO_CANCELLER_PARTITION_VIEWS) $(ECHO_CANCELLER_FILES) \
	    > $(ECHO_CANCELLER_BUILD)/synth/synthesis.log 2>&1 || \
	    { tail -n 40 $(ECHO_CANCELLER_BUILD)/synth/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001|^(cells|registers|area|worst slack|total negative slack) ' \
	    $(ECHO_CANCELLER_BUILD)/synth/synthesis.log

# Floorplan and power grid
# The flow does not see changes in the netlist (named with -o) or in the hooks, so those clear its results here.
ECHO_CANCELLER_HOOKS = $(wildcard flow/echo_canceller/*.tcl) flow/echo_canceller/config.mk
echo_canceller-floorplan:
	mkdir -p $(ECHO_CANCELLER_RESULTS)
	if ! cmp -s $(ECHO_CANCELLER_BUILD)/synth/echo_canceller.v $(ECHO_CANCELLER_RESULTS)/1_2_yosys.v || \
	    ! cmp -s $(ECHO_CANCELLER_SDC) $(ECHO_CANCELLER_RESULTS)/1_2_yosys.sdc; then \
	    $(ECHO_CANCELLER_FLOW) clean_synth clean_floorplan; \
	    cp -p $(ECHO_CANCELLER_BUILD)/synth/echo_canceller.v $(ECHO_CANCELLER_RESULTS)/1_2_yosys.v; \
	    cp -p $(ECHO_CANCELLER_SDC) $(ECHO_CANCELLER_RESULTS)/1_2_yosys.sdc; \
	fi
	if [ -n "$$(find $(ECHO_CANCELLER_HOOKS) $(ECHO_CANCELLER_PARTITION)/carrier_canceller.lef \
	    -newer $(ECHO_CANCELLER_RESULTS)/2_floorplan.odb 2>&1)" ]; then \
	    $(ECHO_CANCELLER_FLOW) clean_floorplan; \
	fi
	$(ECHO_CANCELLER_FLOW) floorplan > $(ECHO_CANCELLER_BUILD)/floorplan.log 2>&1 || \
	    { tail -n 40 $(ECHO_CANCELLER_BUILD)/floorplan.log; exit 1; }
	grep -E '^(floorplan|macros|pins|pdn)\.tcl: ' $(ECHO_CANCELLER_BUILD)/floorplan.log

# Placement, timing and picture
echo_canceller-place: echo_canceller-floorplan
	$(ECHO_CANCELLER_FLOW) place > $(ECHO_CANCELLER_BUILD)/place.log 2>&1 || \
	    { tail -n 40 $(ECHO_CANCELLER_BUILD)/place.log; exit 1; }
	$(ECHO_CANCELLER_FLOW) run RUN_SCRIPT=$(abspath flow/echo_canceller/report_place.tcl) \
	    RUN_LOG_NAME_STEM=3_place_report > $(ECHO_CANCELLER_BUILD)/place_report.log 2>&1 || \
	    { tail -n 40 $(ECHO_CANCELLER_BUILD)/place_report.log; exit 1; }
	grep -E '^(report_place\.tcl: |worst slack|tns )|GRT-9011|^Total ' $(ECHO_CANCELLER_BUILD)/place_report.log
	$(ECHO_CANCELLER_FLOW) run RUN_SCRIPT=$(abspath flow/echo_canceller/picture.tcl) \
	    RUN_LOG_NAME_STEM=3_place_picture OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui \
	    PICTURE=$(abspath $(ECHO_CANCELLER_BUILD))/placed.png QT_QPA_PLATFORM=offscreen \
	    > $(ECHO_CANCELLER_BUILD)/picture.log 2>&1 || { tail -n 20 $(ECHO_CANCELLER_BUILD)/picture.log; exit 1; }
	grep -E '^picture\.tcl: ' $(ECHO_CANCELLER_BUILD)/picture.log
