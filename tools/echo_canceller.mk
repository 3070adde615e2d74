# Top-level tool steps

GATESYN ?= gatesyn
LAYPNR ?= laypnr
ECHO_CANCELLER_THREADS ?= 6
ECHO_CANCELLER_BUILD ?= build/echo_canceller
ECHO_CANCELLER_SDC ?= constraints/echo_canceller.sdc
ECHO_CANCELLER_SHIFT_SDC ?= constraints/echo_canceller_shift.sdc
ECHO_CANCELLER_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/echo_canceller.json"))["files"]))')
ECHO_CANCELLER_PARTITION ?= $(abspath build/carrier_canceller/views)
ECHO_CANCELLER_PARTITION_GDS ?= $(abspath build/carrier_canceller/final.gds)
ECHO_CANCELLER_PARTITION_NETLIST ?= $(abspath build/carrier_canceller/final.v)
ECHO_CANCELLER_PARTITION_SPEF ?= $(abspath build/carrier_canceller/spef)
ECHO_CANCELLER_RESULTS = $(ECHO_CANCELLER_BUILD)/results/ihp-sg13g2/echo_canceller/base
ECHO_CANCELLER_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
ECHO_CANCELLER_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECHO_CANCELLER_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# The routed partition's slow view and abstract, always: echo_canceller-synth makes them first. (A test of their
# presence when make reads this file gave a clean build the black box and a later build the views.)
ECHO_CANCELLER_PARTITION_VIEWS = -lib $(ECHO_CANCELLER_PARTITION)/carrier_canceller_slow.lib \
    -lef $(ECHO_CANCELLER_PARTITION)/carrier_canceller.lef

# Libraries of each corner
# The top's own cells and its SRAMs; with_partition adds the partition's view of the corner.
ECHO_CANCELLER_CORNERS = slow typical fast
echo_canceller_cell_library_slow = $(ECHO_CANCELLER_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
echo_canceller_cell_library_typical = $(ECHO_CANCELLER_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
echo_canceller_cell_library_fast = $(ECHO_CANCELLER_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
echo_canceller_sram_suffix_slow = slow_1p08V_125C
echo_canceller_sram_suffix_typical = typ_1p20V_25C
echo_canceller_sram_suffix_fast = fast_1p32V_m55C
echo_canceller_libraries = $(echo_canceller_cell_library_$(1)) \
    $(foreach sram,$(ECHO_CANCELLER_SRAMS),$(ECHO_CANCELLER_SRAM_VIEWS)/lib/$(sram)_$(echo_canceller_sram_suffix_$(1)).lib)
echo_canceller_libraries_with_partition = $(call echo_canceller_libraries,$(1)) \
    $(ECHO_CANCELLER_PARTITION)/carrier_canceller_$(1).lib

# Layout flow
# Naming both synthesis results with -o keeps the flow from rebuilding them on every call. The routed repair's hold
# step pads only the ends that miss its margin and moves no cells, by the layout tool's own options.
ECHO_CANCELLER_ECO_HOLD_ARGS = -hold_missed_only -skip_cell_moves
ECHO_CANCELLER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/echo_canceller/config.mk) \
    WORK_HOME=$(abspath $(ECHO_CANCELLER_BUILD)) \
    PARTITION_VIEWS=$(ECHO_CANCELLER_PARTITION) \
    PARTITION_GDS=$(ECHO_CANCELLER_PARTITION_GDS) \
    SDC_FILE=$(abspath $(ECHO_CANCELLER_SDC)) \
    OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
    NUM_CORES=$(ECHO_CANCELLER_THREADS) \
    'ECO_HOLD_ARGS=$(ECHO_CANCELLER_ECO_HOLD_ARGS)' \
    -o $(abspath $(ECHO_CANCELLER_RESULTS))/1_2_yosys.v \
    -o $(abspath $(ECHO_CANCELLER_RESULTS))/1_2_yosys.sdc

.PHONY: echo_canceller-synth echo_canceller-floorplan echo_canceller-place
.PHONY: echo_canceller-cts echo_canceller-route echo_canceller-final echo_canceller-views
.PHONY: echo_canceller-flat-timing echo_canceller-flat-timing-bad

# Top synthesis, on the routed partition's views
echo_canceller-synth: carrier_canceller-views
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

# Spare cells, added by the layout tool to the synthesized netlist, whose content keys the step
ECHO_CANCELLER_SPARES_INPUTS = $(ECHO_CANCELLER_BUILD)/synth/echo_canceller_synthesized.v flow/spares.tcl \
    flow/add_spares.tcl flow/echo_canceller/config.mk $(call echo_canceller_libraries_with_partition,slow) \
    $(ECHO_CANCELLER_KIT)/lef/sg13g2_tech.lef $(ECHO_CANCELLER_KIT)/lef/sg13g2_stdcell.lef \
    $(ECHO_CANCELLER_SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(ECHO_CANCELLER_PARTITION)/carrier_canceller.lef \
    tools/echo_canceller.mk

$(ECHO_CANCELLER_BUILD)/spares.key: echo_canceller-synth FORCE
	$(call key,$@,$(LAYOUT_VERSION),$(ECHO_CANCELLER_SPARES_INPUTS))

$(ECHO_CANCELLER_BUILD)/synth/echo_canceller.v: $(ECHO_CANCELLER_BUILD)/spares.key
	$(ECHO_CANCELLER_FLOW) run RUN_SCRIPT=$(abspath flow/add_spares.tcl) RUN_LOG_NAME_STEM=spares \
	    SPARES_INPUT=$(abspath $(ECHO_CANCELLER_BUILD))/synth/echo_canceller_synthesized.v SPARES_OUTPUT=$(abspath $@) \
	    > $(ECHO_CANCELLER_BUILD)/spares.log 2>&1 || { tail -n 40 $(ECHO_CANCELLER_BUILD)/spares.log; exit 1; }
	grep -E '^add_spares\.tcl: [0-9]' $(ECHO_CANCELLER_BUILD)/spares.log

# Floorplan and power grid
# The flow does not see changes in the netlist (named with -o) or in the hooks, so those clear its results here.
# The layout starts from the synthesized netlist and adds the spare cells after global placement. The netlist with
# the spares, which the sign-off compares with, is built first.
ECHO_CANCELLER_HOOKS = $(wildcard flow/echo_canceller/*.tcl) $(wildcard flow/*spares.tcl) flow/echo_canceller/config.mk
echo_canceller-floorplan: $(ECHO_CANCELLER_BUILD)/synth/echo_canceller.v
	mkdir -p $(ECHO_CANCELLER_RESULTS)
	if ! cmp -s $(ECHO_CANCELLER_BUILD)/synth/echo_canceller_synthesized.v $(ECHO_CANCELLER_RESULTS)/1_2_yosys.v || \
	    ! cmp -s $(ECHO_CANCELLER_SDC) $(ECHO_CANCELLER_RESULTS)/1_2_yosys.sdc; then \
	    $(ECHO_CANCELLER_FLOW) clean_synth clean_floorplan; \
	    cp -p $(ECHO_CANCELLER_BUILD)/synth/echo_canceller_synthesized.v $(ECHO_CANCELLER_RESULTS)/1_2_yosys.v; \
	    cp -p $(ECHO_CANCELLER_SDC) $(ECHO_CANCELLER_RESULTS)/1_2_yosys.sdc; \
	fi
	if [ -n "$$(find $(ECHO_CANCELLER_HOOKS) $(ECHO_CANCELLER_PARTITION)/carrier_canceller.lef \
	    -newer $(ECHO_CANCELLER_RESULTS)/2_floorplan.odb 2>&1)" ]; then \
	    $(ECHO_CANCELLER_FLOW) clean_floorplan; \
	fi
	$(ECHO_CANCELLER_FLOW) floorplan > $(ECHO_CANCELLER_BUILD)/floorplan.log 2>&1 || \
	    { tail -n 40 $(ECHO_CANCELLER_BUILD)/floorplan.log; exit 1; }
	grep -E '^(floorplan|macros|pins|pdn)\.tcl: ' $(ECHO_CANCELLER_BUILD)/floorplan.log || \
	    grep "Nothing to be done for 'floorplan'" $(ECHO_CANCELLER_BUILD)/floorplan.log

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

# Inputs of every stage after placement, beside the database of the stage before
ECHO_CANCELLER_LAYOUT_INPUTS = $(ECHO_CANCELLER_SDC) $(ECHO_CANCELLER_SHIFT_SDC) $(ECHO_CANCELLER_HOOKS) flow/report_corner.tcl \
    $(foreach corner,$(ECHO_CANCELLER_CORNERS),$(call echo_canceller_libraries_with_partition,$(corner))) \
    $(ECHO_CANCELLER_PARTITION)/carrier_canceller.lef tools/tools.mk tools/echo_canceller.mk

# One stage of the stock flow after placement, timed, with its log
# The database and constraints of the stage before are named with -o, so the flow takes them as they are.
# $(call echo_canceller_stage,NAME,KEPT_STEM,TARGETS)
echo_canceller_stage = start=$$(date +%s); \
    $(ECHO_CANCELLER_FLOW) -o $(abspath $(ECHO_CANCELLER_RESULTS))/$(2).odb -o $(abspath $(ECHO_CANCELLER_RESULTS))/$(2).sdc \
        $(3) > $(ECHO_CANCELLER_BUILD)/$(1).log 2>&1 || { tail -n 40 $(ECHO_CANCELLER_BUILD)/$(1).log; exit 1; }; \
    echo "echo_canceller-$(1): $$(($$(date +%s) - start)) s"

# Clock tree and timing of a layout, one session a corner
# flow/report_corner.tcl gives the figures of all registers; clocks.tcl gives each clock's balance, the partitions'
# and SRAMs' clock pins and the port registers' distance from the mean.
# $(call echo_canceller_corners,ODB,SPEF,WIRES,LOG_STEM)
echo_canceller_corners = $(foreach corner,$(ECHO_CANCELLER_CORNERS),$(foreach script,flow/report_corner.tcl \
    flow/echo_canceller/clocks.tcl,CORNER_NAME=$(corner) \
    CORNER_LIBRARIES="$(call echo_canceller_libraries_with_partition,$(corner))" CORNER_ODB=$(abspath $(1)) \
    CORNER_SPEF=$(subst CORNER,$(corner),$(2)) CORNER_WIRES=$(3) CORNER_SDC=$(ECHO_CANCELLER_SDC) PLATFORM_DIR=$(ECHO_CANCELLER_KIT) \
    $(LAYPNR) -threads $(ECHO_CANCELLER_THREADS) -no_init -exit -log $(4)_$(corner)_$(basename $(notdir $(script))).log \
    $(script) > /dev/null &&)) true

echo_canceller_corner_summary = grep -h "^\(report_corner\|clocks\).tcl: [a-z]*: " \
    $(foreach corner,$(ECHO_CANCELLER_CORNERS),$(1)_$(corner)_report_corner.log $(1)_$(corner)_clocks.log)

# Summary lines of the layout tool's logs
ECHO_CANCELLER_CTS_SUMMARY = CTS-0901|CTS-0911|RSZ-0032|RSZ-0040|RSZ-0059|RSZ-0060|RSZ-0064|^antennas\.tcl
ECHO_CANCELLER_GRT_SUMMARY = GRT-9038|GRT-9011|^Total +[0-9]+ +[0-9]+|GRT-0012|GRT-0015|GRT-0302|^antennas\.tcl
ECHO_CANCELLER_DRT_SUMMARY = DRT-0199|ANT-0002|ANT-0001|Total wire length|Total number of vias|^eco\.tcl:
ECHO_CANCELLER_FINAL_SUMMARY = Percentage drop|^Design area|ERROR|No orphan

# Clock tree, with timing repair on the built tree
echo_canceller-cts: $(ECHO_CANCELLER_RESULTS)/4_cts.odb

$(ECHO_CANCELLER_BUILD)/cts.key: echo_canceller-place FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(ECHO_CANCELLER_THREADS),$(ECHO_CANCELLER_RESULTS)/3_place.odb \
	    $(ECHO_CANCELLER_LAYOUT_INPUTS))

$(ECHO_CANCELLER_RESULTS)/4_cts.odb: $(ECHO_CANCELLER_BUILD)/cts.key
	rm -f $(ECHO_CANCELLER_RESULTS)/4_*
	@$(call echo_canceller_stage,cts,3_place,cts)
	@grep -E "$(ECHO_CANCELLER_CTS_SUMMARY)" $(ECHO_CANCELLER_BUILD)/cts.log
	@$(call echo_canceller_corners,$@,,placement,$(ECHO_CANCELLER_BUILD)/cts)
	@$(call echo_canceller_corner_summary,$(ECHO_CANCELLER_BUILD)/cts)

# Global routing, judged before detailed routing, then detailed routing with fill cells ahead of it
# A global route with overflow stops the stage ahead of the detailed router.
echo_canceller-route: $(ECHO_CANCELLER_RESULTS)/5_route.odb

$(ECHO_CANCELLER_BUILD)/route.key: $(ECHO_CANCELLER_RESULTS)/4_cts.odb FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(ECHO_CANCELLER_THREADS),$< $(ECHO_CANCELLER_LAYOUT_INPUTS))

$(ECHO_CANCELLER_RESULTS)/5_route.odb: $(ECHO_CANCELLER_BUILD)/route.key
	rm -f $(ECHO_CANCELLER_RESULTS)/5_* $(ECHO_CANCELLER_RESULTS)/route.guide
	@$(call echo_canceller_stage,grt,4_cts,grt)
	@grep -E "$(ECHO_CANCELLER_GRT_SUMMARY)" $(ECHO_CANCELLER_BUILD)/grt.log
	@$(call echo_canceller_corners,$(ECHO_CANCELLER_RESULTS)/5_1_grt.odb,,global_routing,$(ECHO_CANCELLER_BUILD)/grt)
	@$(call echo_canceller_corner_summary,$(ECHO_CANCELLER_BUILD)/grt)
	@if grep -qE "GRT-0116|Routing congestion too high" $(ECHO_CANCELLER_BUILD)/grt.log; then \
	    echo "echo_canceller-route: the global route overflows, so detailed routing does not start"; exit 1; fi
	@$(call echo_canceller_stage,route,4_cts,route)
	@grep -E "$(ECHO_CANCELLER_DRT_SUMMARY)" $(ECHO_CANCELLER_BUILD)/route.log

# Routed DEF, final netlist, merged GDS, timing on extracted wires and a picture
# Each corner is timed on its own extraction: max RC at the slow corner and min RC at the fast one.
ECHO_CANCELLER_SPEF = $(ECHO_CANCELLER_BUILD)/spef
# The GDS takes in the partition's GDS and the estimator SRAMs' from the kit (ADDITIONAL_GDS of the flow's
# configuration). It is streamed from the DEF in the flow's results, where the flow's layer file finds the LEFs.
define echo_canceller_picture_script
read_lef $(ECHO_CANCELLER_KIT)/lef/sg13g2_tech.lef
read_lef $(ECHO_CANCELLER_KIT)/lef/sg13g2_stdcell.lef
read_lef $(ECHO_CANCELLER_SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $(ECHO_CANCELLER_PARTITION)/carrier_canceller.lef
read_def $(abspath $(ECHO_CANCELLER_BUILD))/final.def
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 560 $(abspath $(ECHO_CANCELLER_BUILD))/routed.png
endef

echo_canceller-final: $(ECHO_CANCELLER_BUILD)/final.gds

$(ECHO_CANCELLER_BUILD)/final.key: $(ECHO_CANCELLER_RESULTS)/5_route.odb FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(ECHO_CANCELLER_THREADS),$< scripts/corner_spef.py $(ECHO_CANCELLER_LAYOUT_INPUTS) \
	    $(ECHO_CANCELLER_PARTITION_GDS) $(ECHO_CANCELLER_SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds)

$(ECHO_CANCELLER_BUILD)/final.gds: $(ECHO_CANCELLER_BUILD)/final.key
	rm -rf $(ECHO_CANCELLER_RESULTS)/6_* $(ECHO_CANCELLER_BUILD)/final.def $(ECHO_CANCELLER_BUILD)/final.v \
	    $(ECHO_CANCELLER_BUILD)/routed.png $(ECHO_CANCELLER_SPEF)
	@$(call echo_canceller_stage,final,5_route,finish)
	@grep -E "$(ECHO_CANCELLER_FINAL_SUMMARY)" $(ECHO_CANCELLER_BUILD)/final.log \
	    $(ECHO_CANCELLER_BUILD)/logs/ihp-sg13g2/echo_canceller/base/6_1_merge.log
	cp $(ECHO_CANCELLER_RESULTS)/6_final.def $(ECHO_CANCELLER_BUILD)/final.def
	cp $(ECHO_CANCELLER_RESULTS)/6_final.v $(ECHO_CANCELLER_BUILD)/final.v
	cp $(ECHO_CANCELLER_RESULTS)/6_final.spef $(ECHO_CANCELLER_BUILD)/final.spef
	mkdir -p $(ECHO_CANCELLER_SPEF)
	python3 scripts/corner_spef.py --nominal $(ECHO_CANCELLER_BUILD)/final.spef --out $(ECHO_CANCELLER_SPEF)
	@$(call echo_canceller_corners,$(ECHO_CANCELLER_RESULTS)/6_final.odb,$(abspath $(ECHO_CANCELLER_SPEF))/CORNER.spef,, \
	    $(ECHO_CANCELLER_BUILD)/routed)
	@$(call echo_canceller_corner_summary,$(ECHO_CANCELLER_BUILD)/routed)
	$(file >$(ECHO_CANCELLER_BUILD)/routed_picture.tcl,$(echo_canceller_picture_script))
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(ECHO_CANCELLER_THREADS) -exit \
	    $(ECHO_CANCELLER_BUILD)/routed_picture.tcl > $(ECHO_CANCELLER_BUILD)/routed_picture.log 2>&1 || \
	    { tail -n 20 $(ECHO_CANCELLER_BUILD)/routed_picture.log; exit 1; }
	cp $(ECHO_CANCELLER_RESULTS)/6_final.gds $@

# Abstract of the routed top: LEF and a timing view for each corner, each corner in a session of its own
# The views are written from the functional SDC without its driving cells, which would otherwise enter every arc.
# Some set_driving_cell commands run over two lines, so awk drops each one up to its closing bracket.
ECHO_CANCELLER_VIEWS = $(ECHO_CANCELLER_BUILD)/views

# $(call echo_canceller_view,CORNER)
echo_canceller_view = VIEWS_CORNER=$(1) VIEWS_LIBRARIES="$(call echo_canceller_libraries_with_partition,$(1))" \
    VIEWS_ODB=$(abspath $(ECHO_CANCELLER_RESULTS))/6_final.odb VIEWS_SPEF=$(abspath $(ECHO_CANCELLER_SPEF))/$(1).spef \
    VIEWS_SDC=$(abspath $(ECHO_CANCELLER_VIEWS))/views.sdc VIEWS_DIR=$(abspath $(ECHO_CANCELLER_VIEWS)) \
    $(LAYPNR) -threads $(ECHO_CANCELLER_THREADS) -no_init -exit -log $(ECHO_CANCELLER_VIEWS)/$(1).log \
    flow/views.tcl > /dev/null || { tail -n 20 $(ECHO_CANCELLER_VIEWS)/$(1).log; exit 1; }

echo_canceller-views: $(ECHO_CANCELLER_VIEWS)/echo_canceller_fast.lib

$(ECHO_CANCELLER_BUILD)/views.key: $(ECHO_CANCELLER_BUILD)/final.gds FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(ECHO_CANCELLER_THREADS),$(ECHO_CANCELLER_RESULTS)/6_final.odb \
	    $(foreach corner,$(ECHO_CANCELLER_CORNERS),$(ECHO_CANCELLER_SPEF)/$(corner).spef) flow/views.tcl \
	    $(ECHO_CANCELLER_LAYOUT_INPUTS))

$(ECHO_CANCELLER_VIEWS)/echo_canceller_fast.lib: $(ECHO_CANCELLER_BUILD)/views.key
	rm -rf $(ECHO_CANCELLER_VIEWS)
	mkdir -p $(ECHO_CANCELLER_VIEWS)
	awk '/^set_driving_cell/ { skip = 1 } !skip; skip && /\]$$/ { skip = 0 }' $(ECHO_CANCELLER_SDC) \
	    > $(ECHO_CANCELLER_VIEWS)/views.sdc
	@$(foreach corner,$(ECHO_CANCELLER_CORNERS),$(call echo_canceller_view,$(corner));)
	@grep -h "^views.tcl" $(foreach corner,$(ECHO_CANCELLER_CORNERS),$(ECHO_CANCELLER_VIEWS)/$(corner).log)

# Flat timing across both levels
# Each level's final netlist and extracted wires of the corner, the partitions' on their instance paths, at the slow
# and the fast corner in func and shift mode, one session each.
# $(call echo_canceller_flat,CORNER,MODE,SDC,TOP_SPEF,PARTITION_SPEF,LOG)
echo_canceller_flat = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(abspath $(3)) \
    FLAT_LIBRARIES="$(call echo_canceller_libraries,$(1))" \
    FLAT_TOP_NETLIST=$(abspath $(ECHO_CANCELLER_BUILD))/final.v FLAT_TOP_SPEF=$(strip $(4)) \
    FLAT_PARTITION_NETLIST=$(ECHO_CANCELLER_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(strip $(5)) \
    FLAT_PARTITIONS="u_partition0 u_partition1 u_partition2 u_partition3" \
    $(LAYPNR) -threads $(ECHO_CANCELLER_THREADS) -no_init -exit -log $(strip $(6)) scripts/flat_timing.tcl > /dev/null

ECHO_CANCELLER_MODE_SDC_func = $(ECHO_CANCELLER_SDC)
ECHO_CANCELLER_MODE_SDC_shift = $(ECHO_CANCELLER_SHIFT_SDC)

echo_canceller-flat-timing: $(ECHO_CANCELLER_BUILD)/final.gds
	@mkdir -p $(ECHO_CANCELLER_BUILD)/flat
	@failed=""; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	    $(call echo_canceller_flat,$(corner),$(mode),$(ECHO_CANCELLER_MODE_SDC_$(mode)), \
	        $(abspath $(ECHO_CANCELLER_SPEF))/$(corner).spef,$(ECHO_CANCELLER_PARTITION_SPEF)/$(corner).spef, \
	        $(ECHO_CANCELLER_BUILD)/flat/$(corner)_$(mode).log) || failed="$$failed $(corner)_$(mode)"; \
	    grep -h "^flat_timing.tcl: .*\(slack\|FAIL\)" $(ECHO_CANCELLER_BUILD)/flat/$(corner)_$(mode).log;)) \
	if [ -n "$$failed" ]; then echo "echo_canceller-flat-timing: failed in$$failed"; exit 1; fi

# Flat timing seen to fail when a partition's wires are missing
echo_canceller-flat-timing-bad: $(ECHO_CANCELLER_BUILD)/final.gds
	@mkdir -p $(ECHO_CANCELLER_BUILD)/flat
	@if $(call echo_canceller_flat,slow,func,$(ECHO_CANCELLER_SDC),$(abspath $(ECHO_CANCELLER_SPEF))/slow.spef, \
	    $(abspath $(ECHO_CANCELLER_BUILD))/missing.spef,$(ECHO_CANCELLER_BUILD)/flat/bad.log) 2>/dev/null; then \
	    echo "echo_canceller-flat-timing-bad: the flat timing passed without the partition's wires"; exit 1; fi
	@grep -q "^flat_timing.tcl: FAIL: .*missing.spef" $(ECHO_CANCELLER_BUILD)/flat/bad.log || \
	    { tail -n 5 $(ECHO_CANCELLER_BUILD)/flat/bad.log; echo "echo_canceller-flat-timing-bad: failed for another reason"; exit 1; }
	@echo "echo_canceller-flat-timing-bad: the flat timing rejects a missing SPEF"

# Cell density beside the estimator SRAMs on the placed top, within 100 and 400 um of them
.PHONY: echo_canceller-band-density
echo_canceller-band-density: echo_canceller-place
	@$(foreach margin,100 400,DENSITY_ODB=$(ECHO_CANCELLER_RESULTS)/3_place.odb DENSITY_MARGIN=$(margin) \
	    $(LAYPNR) -threads 1 -no_init -exit scripts/band_density.tcl | grep "^band_density.tcl" &&) true
