# Release 1.1: patched sources and the top's synthesis

# Patched copy of the released sources
# The patches in eco/ apply in this order to a copy of rtl/, tb/, model/ and tests/, so that the released files
# stay as they are and make still rebuilds release 1.0 from them.
ECO_BUILD = $(BUILD)/eco
ECO_SOURCES = $(ECO_BUILD)/sources
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED = rtl tb model tests
ECO_TOP_FILES = $(addprefix $(ECO_SOURCES)/,$(ECHO_CANCELLER_FILES))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SOURCES)/applied

$(ECO_BUILD)/sources.key: FORCE
	$(call key,$@,$(ECO_PATCHES),$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SOURCES)/applied: $(ECO_BUILD)/sources.key
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-sources: $$patch"; \
		patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	find $(ECO_SOURCES) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	echo $(ECO_PATCHES) > $@

# Top synthesis of the patched sources, on the routed partition's views, as for the release
ECO_SYNTH = $(ECO_BUILD)/synth

eco-synth: $(ECO_SYNTH)/echo_canceller.v

$(ECO_BUILD)/synth.key: $(ECO_SOURCES)/applied carrier_canceller-views FORCE
	$(call key,$@,$(SYNTHESIS_VERSION) $(ECHO_CANCELLER_THREADS),$(ECO_TOP_FILES) $(ECHO_CANCELLER_SDC) \
		$(ECHO_CANCELLER_PARTITION)/carrier_canceller_slow.lib $(ECHO_CANCELLER_PARTITION)/carrier_canceller.lef \
		tools/synthesize.tcl tools/eco.mk)

$(ECO_SYNTH)/echo_canceller.v: $(ECO_BUILD)/synth.key
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(GATESYN) tools/synthesize.tcl -top echo_canceller -sdc $(ECHO_CANCELLER_SDC) \
	    -out $(ECO_SYNTH) -threads $(ECHO_CANCELLER_THREADS) \
	    -lib $(ECHO_CANCELLER_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(foreach sram,$(ECHO_CANCELLER_SRAMS),-lib $(ECHO_CANCELLER_SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
	    -lef $(ECHO_CANCELLER_KIT)/lef/sg13g2_tech.lef -lef $(ECHO_CANCELLER_KIT)/lef/sg13g2_stdcell.lef \
	    $(foreach sram,$(ECHO_CANCELLER_SRAMS),-lef $(ECHO_CANCELLER_SRAM_VIEWS)/lef/$(sram).lef) \
	    $(ECHO_CANCELLER_PARTITION_VIEWS) $(ECO_TOP_FILES) \
	    > $(ECO_SYNTH)/synthesis.log 2>&1 || { tail -n 40 $(ECO_SYNTH)/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001|^(cells|registers|area|worst slack|total negative slack) ' $(ECO_SYNTH)/synthesis.log

# Functional change on the top's routed database
# flow/eco/apply.tcl adds the changed cells of build/eco/changes.json to the release's routed top, places them next
# to the logic that they join with every release cell held in place, and routes the touched nets. The release's
# final stage then runs on the result in a build folder of its own (the routed database named with -o, so that
# nothing before it is built there), and so do its views and the flat timing.
ECO_TOP = $(ECO_BUILD)/echo_canceller
ECO_RESULTS = $(ECO_TOP)/results/ihp-sg13g2/echo_canceller/base
ECO_RELEASE_ODB = $(ECHO_CANCELLER_RESULTS)/6_final.odb
ECO_FILL_CELLS = $(shell sed -n "s/^export FILL_CELLS = //p" flow/echo_canceller/config.mk)
ECO_MAX_FANOUT = $(shell sed -n 's/^set_max_fanout \([0-9]*\) .*/\1/p' $(ECHO_CANCELLER_SDC))
ECO_TOP_MAKE = $(MAKE) --no-print-directory ECHO_CANCELLER_BUILD=$(ECO_TOP) -o $(ECO_RESULTS)/5_route.odb

.PHONY: eco-layout eco-views eco-flat-timing

$(ECO_BUILD)/apply.key: $(ECO_BUILD)/changes.json $(ECHO_CANCELLER_BUILD)/final.gds FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(ECHO_CANCELLER_THREADS),$(ECO_RELEASE_ODB) $(ECO_BUILD)/changes.json \
		flow/eco/apply.tcl scripts/changes_to_tcl.py $(ECHO_CANCELLER_LAYOUT_INPUTS))

$(ECO_RESULTS)/5_route.odb: $(ECO_BUILD)/apply.key
	rm -rf $(ECO_TOP)
	mkdir -p $(ECO_RESULTS)
	cp $(addprefix $(ECHO_CANCELLER_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 5_route.sdc) $(ECO_RESULTS)/
	python3 scripts/changes_to_tcl.py $(ECO_BUILD)/changes.json $(ECO_TOP)/changes.tcl
	start=$$(date +%s); ECO_LIBRARIES="$(call echo_canceller_libraries_with_partition,slow)" \
	    ECO_ODB=$(abspath $(ECO_RELEASE_ODB)) ECO_SDC=$(abspath $(ECHO_CANCELLER_SDC)) \
	    ECO_CHANGES=$(abspath $(ECO_TOP)/changes.tcl) ECO_OUT=$(abspath $(ECO_RESULTS)) \
	    ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) FILL_CELLS="$(ECO_FILL_CELLS)" PLATFORM_DIR=$(ECHO_CANCELLER_KIT) \
	    $(LAYPNR) -threads $(ECHO_CANCELLER_THREADS) -no_init -exit -log $(ECO_TOP)/apply.log flow/eco/apply.tcl \
	    > /dev/null || { tail -n 40 $(ECO_TOP)/apply.log; exit 1; }; \
	    echo "eco-layout: apply $$(($$(date +%s) - start)) s"
	grep -E "^apply.tcl: " $(ECO_TOP)/apply.log

eco-layout: $(ECO_RESULTS)/5_route.odb
	$(ECO_TOP_MAKE) echo_canceller-final

eco-views: eco-layout
	$(ECO_TOP_MAKE) echo_canceller-views

eco-flat-timing: eco-layout
	$(ECO_TOP_MAKE) echo_canceller-flat-timing
