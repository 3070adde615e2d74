# Hand-off constraints

# Hand-off SDC of one mode from the project's SDC and the arrivals of both corners
# $(call handoff_sdc,LEVEL,MODE)
handoff_sdc = HANDOFF_SOURCE=constraints/$(call handoff_sdc_$(2),$(1)) HANDOFF_MODE=$(2) \
	HANDOFF_ARRIVALS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CONSTRAINTS)/$(1)/arrival_$(2)_$(corner).txt)" \
	HANDOFF_OUT=$(HANDOFF_CONSTRAINTS)/$(1)/$(call handoff_sdc_$(2),$(1)) \
	$(LAYPNR) -threads $(THREADS) -no_init -exit -log $(HANDOFF_CONSTRAINTS)/$(1)/write_$(2).log \
	flow/handoff_sdc.tcl > /dev/null || { tail -20 $(HANDOFF_CONSTRAINTS)/$(1)/write_$(2).log; exit 1; }

# Inputs of a level's hand-off constraints
# $(call handoff_inputs,LEVEL)
handoff_inputs = $(HANDOFF_NETLIST_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_SPEF_$(1)))) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(call handoff_sdc_$(mode),$(1))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libraries_$(1),$(corner))) \
	flow/clock_arrival.tcl flow/handoff_sdc.tcl tools/handoff.mk tools/tools.mk

# Arrivals, both modes' SDCs and the level's table of arrivals, which is written last
# $(call handoff_constraints,LEVEL)
define handoff_constraints
rm -rf $(HANDOFF_CONSTRAINTS)/$(1)
mkdir -p $(HANDOFF_CONSTRAINTS)/$(1)
@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call clock_arrival,$(1),$(corner),$(mode));))
@grep -h "^clock_arrival.tcl" $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_CONSTRAINTS)/$(1)/arrival_$(mode)_$(corner).log))
@$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode));)
@grep -h "^handoff_sdc.tcl" $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(1)/write_$(mode).log)
@{ echo "level,mode,corner,clock,flip_flops,early_ns,mean_ns,late_ns,reference,reference_early_ns,reference_late_ns"; \
	awk '!/^#/ && NF { $$1 = $$1; print }' OFS=, $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_CONSTRAINTS)/$(1)/arrival_$(mode)_$(corner).txt)); } > $@
endef

.PHONY: handoff-sdc

handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CONSTRAINTS)/$(level)/$(level)_clock_arrival.csv)

$(HANDOFF_CONSTRAINTS)/carrier_canceller/carrier_canceller_clock_arrival.csv: $(call handoff_inputs,carrier_canceller)
	$(call handoff_constraints,carrier_canceller)

$(HANDOFF_CONSTRAINTS)/echo_canceller/echo_canceller_clock_arrival.csv: $(call handoff_inputs,echo_canceller)
	$(call handoff_constraints,echo_canceller)
