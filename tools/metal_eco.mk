# Metal-only trial on the top's routed layout

# Trial folder and the flow's variant in it
# The change runs on a copy of the top's routed database, which make echo_canceller-final builds, and is written as
# the flow's filled stage of a variant of its own. The stock flow's final report and GDS steps then run on it alone.
METAL_ECO_BUILD = $(BUILD)/metal_eco_trial
METAL_ECO_VARIANT = metal_eco
METAL_ECO_RESULTS = $(METAL_ECO_BUILD)/results/ihp-sg13g2/echo_canceller/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS = $(METAL_ECO_BUILD)/logs/ihp-sg13g2/echo_canceller/$(METAL_ECO_VARIANT)
METAL_ECO_START = $(ECHO_CANCELLER_RESULTS)/6_final.odb
METAL_ECO_SPEF = $(METAL_ECO_BUILD)/spef
metal_eco_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/echo_canceller/config.mk)
# The router cures antennas with metal bridges alone under its own option, and adds no diode.
METAL_ECO_ROUTE_ARGS = -bridge_antennas
METAL_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/echo_canceller/config.mk) \
    WORK_HOME=$(abspath $(METAL_ECO_BUILD)) \
    FLOW_VARIANT=$(METAL_ECO_VARIANT) \
    PARTITION_VIEWS=$(ECHO_CANCELLER_PARTITION) \
    PARTITION_GDS=$(ECHO_CANCELLER_PARTITION_GDS) \
    SDC_FILE=$(abspath $(ECHO_CANCELLER_SDC)) \
    OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
    NUM_CORES=$(ECHO_CANCELLER_THREADS)

.PHONY: echo_canceller-metal-eco-trial

echo_canceller-metal-eco-trial: $(METAL_ECO_BUILD)/final.gds

$(BUILD)/metal_eco_trial.key: FORCE
	@test -s $(METAL_ECO_START) || { echo "echo_canceller-metal-eco-trial: no $(METAL_ECO_START); make echo_canceller-final first"; exit 1; }
	$(call key,$@,$(LAYOUT_VERSION) $(ECHO_CANCELLER_THREADS),$(METAL_ECO_START) flow/echo_canceller/metal_eco.tcl \
	    scripts/corner_spef.py $(ECHO_CANCELLER_LAYOUT_INPUTS) tools/metal_eco.mk)

# Change and route on the copy, then the final report's DEF, netlist and SPEF and the merged GDS
$(METAL_ECO_BUILD)/final.gds: $(BUILD)/metal_eco_trial.key
	rm -rf $(METAL_ECO_BUILD)
	mkdir -p $(METAL_ECO_RESULTS)
	cp $(METAL_ECO_START) $(METAL_ECO_BUILD)/release.odb
	cp $(ECHO_CANCELLER_RESULTS)/6_final.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	@start=$$(date +%s); METAL_ECO_LIBRARIES="$(call echo_canceller_libraries_with_partition,slow)" \
	    METAL_ECO_ODB=$(abspath $(METAL_ECO_BUILD))/release.odb METAL_ECO_SDC=$(abspath $(ECHO_CANCELLER_SDC)) \
	    METAL_ECO_OUT=$(abspath $(METAL_ECO_RESULTS)) PLATFORM_DIR=$(ECHO_CANCELLER_KIT) \
	    MIN_ROUTING_LAYER=$(call metal_eco_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call metal_eco_setting,MAX_ROUTING_LAYER) \
	    METAL_ECO_ROUTE_ARGS="$(METAL_ECO_ROUTE_ARGS)" \
	    $(LAYPNR) -threads $(ECHO_CANCELLER_THREADS) -no_init -exit -log $(METAL_ECO_BUILD)/metal_eco.log \
	    flow/echo_canceller/metal_eco.tcl > /dev/null || { tail -n 40 $(METAL_ECO_BUILD)/metal_eco.log; exit 1; }; \
	    echo "echo_canceller-metal-eco-trial: change and route $$(($$(date +%s) - start)) s"
	@grep -E "^metal_eco\.tcl: |DRT-0199|LPN-0001" $(METAL_ECO_BUILD)/metal_eco.log
	@start=$$(date +%s); $(METAL_ECO_FLOW) do-6_report do-gds > $(METAL_ECO_BUILD)/final.log 2>&1 || \
	    { tail -n 40 $(METAL_ECO_BUILD)/final.log; exit 1; }; \
	    echo "echo_canceller-metal-eco-trial: final report and GDS $$(($$(date +%s) - start)) s"
	@grep -E "$(ECHO_CANCELLER_FINAL_SUMMARY)" $(METAL_ECO_BUILD)/final.log $(METAL_ECO_LOGS)/6_1_merge.log
	cp $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_BUILD)/final.def
	cp $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_BUILD)/final.v
	cp $(METAL_ECO_RESULTS)/6_final.spef $(METAL_ECO_BUILD)/final.spef
	mkdir -p $(METAL_ECO_SPEF)
	python3 scripts/corner_spef.py --nominal $(METAL_ECO_BUILD)/final.spef --out $(METAL_ECO_SPEF)
	@$(call echo_canceller_corners,$(METAL_ECO_RESULTS)/6_final.odb,$(abspath $(METAL_ECO_SPEF))/CORNER.spef,, \
	    $(METAL_ECO_BUILD)/routed)
	@$(call echo_canceller_corner_summary,$(METAL_ECO_BUILD)/routed)
	cp $(METAL_ECO_RESULTS)/6_final.gds $@
