# Partition layout after placement

# Corners of the reports and views
TYPICAL_LIBRARY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
typical_libraries = $(TYPICAL_LIBRARY) $(foreach macro,$(1),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
corner_libraries = $(call $(1)_libraries,$(PARTITION_SRAMS))
PARTITION_CORNERS = slow typical fast

# Inputs of every stage after placement, beside the database of the stage before
PARTITION_LAYOUT_INPUTS = $(PARTITION_SDC) $(PARTITION_CONFIG) $(PARTITION_HOOKS) flow/report_corner.tcl \
	$(foreach corner,$(PARTITION_CORNERS),$(call corner_libraries,$(corner))) tools/tools.mk tools/partition_layout.mk

# Clock tree and timing of a layout, one session a corner
# CORNER in the SPEF's path stands for the corner's name.
# $(call report_corners,ODB,SPEF,WIRES,LOG_STEM)
report_corners = $(foreach corner,$(PARTITION_CORNERS),CORNER_NAME=$(corner) \
	CORNER_LIBRARIES="$(call corner_libraries,$(corner))" CORNER_ODB=$(abspath $(1)) CORNER_SPEF=$(subst CORNER,$(corner),$(2)) CORNER_WIRES=$(3) \
	CORNER_SDC=$(PARTITION_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(THREADS) -no_init -exit -log $(4)_$(corner).log flow/report_corner.tcl > /dev/null &&) true

# One stage of the stock flow, timed, with its log
# $(call layout_stage,NAME,KEPT_FILES,TARGETS)
layout_stage = start=$$(date +%s); \
	$(call layout_flow,$(PARTITION_CONFIG),$(PARTITION_FLOW),$(2),$(3)) > $(PARTITION_BUILD)/$(1).log 2>&1 \
		|| { tail -20 $(PARTITION_BUILD)/$(1).log; exit 1; }; \
	echo "carrier_canceller-$(1): $$(($$(date +%s) - start)) s"

# Summary lines of the layout tool's logs
CTS_SUMMARY = CTS-0901|RSZ-0032|RSZ-0040|RSZ-0059
ROUTE_SUMMARY = GRT-9038|GRT-9011|^Total +[0-9]+ +[0-9]+|GRT-0012|GRT-0015|DRT-0199|GRT-0302|ANT-0002
FINAL_SUMMARY = Percentage drop|^Design area

.PHONY: carrier_canceller-cts carrier_canceller-route carrier_canceller-final carrier_canceller-views

# Clock tree, with timing repair on the built tree
carrier_canceller-cts: $(PARTITION_RESULTS)/4_cts.odb

$(PARTITION_BUILD)/cts.key: $(PARTITION_BUILD)/placed.def FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(THREADS),$(PARTITION_RESULTS)/3_place.odb $(PARTITION_LAYOUT_INPUTS))

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_BUILD)/cts.key
	rm -f $(PARTITION_RESULTS)/4_*
	@$(call layout_stage,cts,$(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/3_place.sdc,cts)
	@grep -E "$(CTS_SUMMARY)" $(PARTITION_BUILD)/cts.log
	@$(call report_corners,$@,,placement,$(PARTITION_BUILD)/cts)
	@grep -h "^report_corner.tcl: [a-z]*: " $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_BUILD)/cts_$(corner).log)

# Global and detailed routing, with fill cells ahead of detailed routing
carrier_canceller-route: $(PARTITION_RESULTS)/5_route.odb

$(PARTITION_BUILD)/route.key: $(PARTITION_RESULTS)/4_cts.odb FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(THREADS),$< $(PARTITION_LAYOUT_INPUTS))

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_BUILD)/route.key
	rm -f $(PARTITION_RESULTS)/5_* $(PARTITION_RESULTS)/route.guide
	@$(call layout_stage,route,$(PARTITION_RESULTS)/4_cts.odb $(PARTITION_RESULTS)/4_cts.sdc,route)
	@grep -E "$(ROUTE_SUMMARY)" $(PARTITION_BUILD)/route.log
	@$(call report_corners,$(PARTITION_RESULTS)/5_1_grt.odb,,global_routing,$(PARTITION_BUILD)/grt)
	@grep -h "^report_corner.tcl: [a-z]*: " $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_BUILD)/grt_$(corner).log)

# Routed DEF, final netlist, GDS with the kit's pin and label layers, timing on extracted wires and a picture
# The GDS is streamed from the DEF in the flow's results, where the flow's layer file finds the LEFs. Each corner is
# timed on its own extraction: max RC at the slow corner and min RC at the fast one.
PARTITION_SPEF = $(PARTITION_BUILD)/spef
define routed_picture_script
foreach lef {$(call lefs,$(PARTITION_SRAMS))} { read_lef $$lef }
read_def $(abspath $(PARTITION_BUILD))/final.def
save_image -width 500 $(abspath $(PARTITION_BUILD))/routed.png
endef

carrier_canceller-final: $(PARTITION_BUILD)/final.gds

$(PARTITION_BUILD)/final.key: $(PARTITION_RESULTS)/5_route.odb FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(THREADS),$< scripts/corner_spef.py $(PARTITION_LAYOUT_INPUTS))

$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.key
	rm -rf $(PARTITION_RESULTS)/6_* $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/routed.png \
		$(PARTITION_SPEF)
	@$(call layout_stage,final,$(PARTITION_RESULTS)/5_route.odb $(PARTITION_RESULTS)/5_route.sdc,finish)
	@grep -E "$(FINAL_SUMMARY)" $(PARTITION_BUILD)/final.log
	cp $(PARTITION_RESULTS)/6_final.def $(PARTITION_BUILD)/final.def
	cp $(PARTITION_RESULTS)/6_final.v $(PARTITION_BUILD)/final.v
	mkdir -p $(PARTITION_SPEF)
	python3 scripts/corner_spef.py --nominal $(PARTITION_RESULTS)/6_final.spef --out $(PARTITION_SPEF)
	@$(call report_corners,$(PARTITION_RESULTS)/6_final.odb,$(abspath $(PARTITION_SPEF))/CORNER.spef,,$(PARTITION_BUILD)/routed)
	@grep -h "^report_corner.tcl: [a-z]*: " $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_BUILD)/routed_$(corner).log)
	$(file >$(PARTITION_BUILD)/routed_picture.tcl,$(routed_picture_script))
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit $(PARTITION_BUILD)/routed_picture.tcl \
		> $(PARTITION_BUILD)/routed_picture.log 2>&1 || { tail -20 $(PARTITION_BUILD)/routed_picture.log; exit 1; }
	cp $(PARTITION_RESULTS)/6_final.gds $@

# Abstract of the routed partition: LEF and a timing view for each corner, each corner in a session of its own
# The views are written from the SDC without its driving cells, which would otherwise enter every arc, and each on
# its corner's extraction.
PARTITION_VIEWS = $(PARTITION_BUILD)/views

# $(call write_view,CORNER)
write_view = VIEWS_CORNER=$(1) VIEWS_LIBRARIES="$(call corner_libraries,$(1))" \
	VIEWS_ODB=$(PARTITION_RESULTS)/6_final.odb VIEWS_SPEF=$(abspath $(PARTITION_SPEF))/$(1).spef \
	VIEWS_SDC=$(abspath $(PARTITION_VIEWS))/views.sdc VIEWS_DIR=$(abspath $(PARTITION_VIEWS)) \
	$(LAYPNR) -threads $(THREADS) -no_init -exit -log $(PARTITION_VIEWS)/$(1).log flow/views.tcl \
	> /dev/null || { tail -20 $(PARTITION_VIEWS)/$(1).log; exit 1; }

carrier_canceller-views: $(PARTITION_VIEWS)/carrier_canceller_fast.lib

$(PARTITION_BUILD)/views.key: $(PARTITION_BUILD)/final.gds FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(THREADS),$(PARTITION_RESULTS)/6_final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(PARTITION_SPEF)/$(corner).spef) flow/views.tcl $(PARTITION_LAYOUT_INPUTS))

$(PARTITION_VIEWS)/carrier_canceller_fast.lib: $(PARTITION_BUILD)/views.key
	rm -rf $(PARTITION_VIEWS)
	mkdir -p $(PARTITION_VIEWS)
	grep -v "set_driving_cell" $(PARTITION_SDC) > $(PARTITION_VIEWS)/views.sdc
	@$(foreach corner,slow typical fast,$(call write_view,$(corner));)
	@grep -h "^views.tcl" $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/$(corner).log)
