# Boundary timing of the partitions

# The paths between the top's registers and each partition instance, timed once on the partition's views and once
# flat, at the slow and the fast corner in func and shift mode, one session each, and a table of both.
BOUNDARY_THREADS ?= 4
BOUNDARY_BUILD ?= $(ECHO_CANCELLER_BUILD)/boundary
BOUNDARY_PARTITIONS = u_partition0 u_partition1 u_partition2 u_partition3

.PHONY: echo_canceller-boundary-timing echo_canceller-boundary-timing-bad

# $(call boundary_timing,KIND,CORNER,MODE,TOP_NETLIST,TOP_SPEF,PARTITION_SPEF,LOG)
boundary_timing = BOUNDARY_KIND=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_MODE=$(3) \
    BOUNDARY_SDC=$(abspath $(ECHO_CANCELLER_MODE_SDC_$(3))) BOUNDARY_LIBRARIES="$(call echo_canceller_libraries,$(2))" \
    BOUNDARY_TOP_NETLIST=$(strip $(4)) BOUNDARY_TOP_SPEF=$(strip $(5)) \
    BOUNDARY_PARTITION_VIEW=$(ECHO_CANCELLER_PARTITION)/carrier_canceller_$(2).lib \
    BOUNDARY_PARTITION_NETLIST=$(ECHO_CANCELLER_PARTITION_NETLIST) BOUNDARY_PARTITION_SPEF=$(strip $(6)) \
    BOUNDARY_PARTITIONS="$(BOUNDARY_PARTITIONS)" \
    $(LAYPNR) -threads $(BOUNDARY_THREADS) -no_init -exit -log $(strip $(7)) scripts/boundary_timing.tcl > /dev/null

BOUNDARY_TOP_NETLIST = $(abspath $(ECHO_CANCELLER_BUILD))/final.v
boundary_top_spef = $(abspath $(ECHO_CANCELLER_SPEF))/$(1).spef

echo_canceller-boundary-timing: $(ECHO_CANCELLER_BUILD)/final.gds
	@rm -rf $(BOUNDARY_BUILD)
	@mkdir -p $(BOUNDARY_BUILD)
	@failed=""; \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(foreach kind,views flat, \
	    $(call boundary_timing,$(kind),$(corner),$(mode),$(BOUNDARY_TOP_NETLIST),$(call boundary_top_spef,$(corner)), \
	        $(ECHO_CANCELLER_PARTITION_SPEF)/$(corner).spef,$(BOUNDARY_BUILD)/$(corner)_$(mode)_$(kind).log) \
	        || failed="$$failed $(corner)_$(mode)_$(kind)"; \
	    grep -h "^boundary_timing.tcl: .*\(PASS\|FAIL\)" $(BOUNDARY_BUILD)/$(corner)_$(mode)_$(kind).log || \
	        tail -n 3 $(BOUNDARY_BUILD)/$(corner)_$(mode)_$(kind).log;))) \
	if [ -n "$$failed" ]; then echo "echo_canceller-boundary-timing: failed in$$failed"; exit 1; fi
	python3 scripts/boundary_summary.py --logs $(BOUNDARY_BUILD) --rst $(BOUNDARY_BUILD)/boundary.rst \
	    --csv $(BOUNDARY_BUILD)/boundary.csv

# Boundary timing seen to fail on a netlist with an unknown cell, a top SPEF cut short and a missing partition SPEF,
# and its table seen to fail on a log line that does not read
BOUNDARY_BAD = $(BOUNDARY_BUILD)/bad

# $(call boundary_bad,KIND,TOP_NETLIST,TOP_SPEF,PARTITION_SPEF,NAME,MESSAGE)
boundary_bad = if $(call boundary_timing,$(1),slow,func,$(2),$(3),$(4),$(BOUNDARY_BAD)/$(5).log) 2>/dev/null; then \
        echo "echo_canceller-boundary-timing-bad: the $(5) session passed"; exit 1; fi; \
    grep -q "^boundary_timing.tcl: FAIL: .*$(6)" $(BOUNDARY_BAD)/$(5).log || { tail -n 5 $(BOUNDARY_BAD)/$(5).log; \
        echo "echo_canceller-boundary-timing-bad: the $(5) session failed for another reason"; exit 1; }; \
    echo "echo_canceller-boundary-timing-bad: the $(5) session fails: $$(grep -h -m 1 "FAIL" $(BOUNDARY_BAD)/$(5).log)"

echo_canceller-boundary-timing-bad: echo_canceller-boundary-timing
	@rm -rf $(BOUNDARY_BAD)
	@mkdir -p $(BOUNDARY_BAD)/summary
	@sed '0,/^ sg13g2_[a-z0-9_]* /s// sg13g2_missing_cell /' $(BOUNDARY_TOP_NETLIST) > $(BOUNDARY_BAD)/unlinked.v
	@awk '/^\*D_NET/ { nets++ } nets <= 2000' $(call boundary_top_spef,slow) > $(BOUNDARY_BAD)/cut.spef
	@$(call boundary_bad,views,$(abspath $(BOUNDARY_BAD))/unlinked.v,$(call boundary_top_spef,slow), \
	    $(ECHO_CANCELLER_PARTITION_SPEF)/slow.spef,unlinked,does not link)
	@$(call boundary_bad,views,$(BOUNDARY_TOP_NETLIST),$(abspath $(BOUNDARY_BAD))/cut.spef, \
	    $(ECHO_CANCELLER_PARTITION_SPEF)/slow.spef,cut_spef,a SPEF was not read in full)
	@$(call boundary_bad,flat,$(BOUNDARY_TOP_NETLIST),$(call boundary_top_spef,slow), \
	    $(abspath $(BOUNDARY_BAD))/missing.spef,missing_spef,missing or empty file .*missing.spef)
	@cp $(BOUNDARY_BUILD)/*.log $(BOUNDARY_BAD)/summary/
	@sed -i '0,/ register \(.*\) slack [-0-9.]* ns/s// register \1 slack n\/a ns/' $(BOUNDARY_BAD)/summary/slow_func_flat.log
	@if python3 scripts/boundary_summary.py --logs $(BOUNDARY_BAD)/summary --rst $(BOUNDARY_BAD)/summary/boundary.rst \
	    --csv $(BOUNDARY_BAD)/summary/boundary.csv > $(BOUNDARY_BAD)/summary.log; then \
	    echo "echo_canceller-boundary-timing-bad: the table passed a log line that does not read"; exit 1; fi
	@grep -q "FAIL: .*slow_func_flat.log:[0-9]*: cannot read" $(BOUNDARY_BAD)/summary.log || { cat $(BOUNDARY_BAD)/summary.log; \
	    echo "echo_canceller-boundary-timing-bad: the table failed for another reason"; exit 1; }
	@echo "echo_canceller-boundary-timing-bad: the table fails: $$(grep -h FAIL $(BOUNDARY_BAD)/summary.log)"
