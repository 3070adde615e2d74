# Echo canceller build

include tools/tools.mk
include tools/echo_canceller.mk
include tools/boundary.mk

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Kit and views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PARTITION_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist $(PARTITION_SRAMS)
CELL_LIBRARY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
slow_libraries = $(CELL_LIBRARY) $(foreach macro,$(1),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
lefs = $(CELL_LEFS) $(foreach macro,$(1),$(SRAM_VIEWS)/lef/$(macro).lef)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Partition sources, constraints and flow
BUILD ?= build
PARTITION_FILES ?= $(call design_files,designs/carrier_canceller.json)
PARTITION_PARAMETERS =
PARTITION_SDC = constraints/carrier_canceller.sdc
PARTITION_CONFIG = flow/carrier_canceller/config.mk
SPARE_SCRIPTS = flow/spares.tcl flow/add_spares.tcl flow/place_spares.tcl
PARTITION_HOOKS = $(wildcard flow/carrier_canceller/*.tcl) $(SPARE_SCRIPTS)
PARTITION_BUILD = $(BUILD)/carrier_canceller
PARTITION_SYNTH = $(PARTITION_BUILD)/synth
PARTITION_FLOW = $(PARTITION_BUILD)/flow
PARTITION_RESULTS = $(abspath $(PARTITION_FLOW))/results/ihp-sg13g2/carrier_canceller/base
export PARTITION_BUILD_DIR := $(abspath $(PARTITION_BUILD))

# Top sources and constraints
TOP_FILES ?= $(call design_files,designs/echo_canceller.json)
TOP_SDC = constraints/echo_canceller.sdc
TOP_BUILD = $(BUILD)/echo_canceller
TOP_SYNTH = $(TOP_BUILD)/blackbox

# Content keys
# A key file holds a stage's settings and the hash of each of its inputs. It is rewritten only when these
# change, so a stage runs again when its inputs' contents change, not when their dates do.
# $(call key,KEY,SETTINGS,FILES)
define key
	@mkdir -p $(dir $(1))
	@{ echo '$(2)' && sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE help clean signoff-early signoff-function cases-check floorplan-check floorplan-check-bad placed-check-bad signoff ci
.PHONY: spares-check-bad
.PHONY: release carrier_canceller-drc-whole-deck echo_canceller-drc-whole-deck
.PHONY: echo_canceller-pin-map echo_canceller-pin-map-bad handoff handoff-sdc-timing handoff-sdc-timing-bad handoff-sdc-bad
.PHONY: em-check em-check-bad floorplan-measure floorplan-measure-bad delay-path-check delay-path-check-bad
.PHONY: worst-paths worst-paths-bad step-recovery-bad reset-window-bad power-breakdown power-breakdown-bad
.PHONY: carrier_canceller-synth carrier_canceller-floorplan carrier_canceller-place carrier_canceller-picture
.PHONY: carrier_canceller-equivalence carrier_canceller-equivalence-placed carrier_canceller-abstract echo_canceller-blackbox echo_canceller-bench

help:
	@echo "Targets, each built from committed files under $(BUILD)/:"
	@echo "  carrier_canceller-synth        synthesis of the partition at the slow corner, with its spare cells"
	@echo "  carrier_canceller-equivalence  proof of the partition's netlist against its RTL"
	@echo "  carrier_canceller-equivalence-placed  proof of the placed netlist, scan held off, against the RTL"
	@echo "  carrier_canceller-floorplan    floorplan, pins, scan swap and power grid"
	@echo "  carrier_canceller-place        placement with chains, DEF and placed timing at the slow corner"
	@echo "  carrier_canceller-picture      picture of the placed partition, placed.png"
	@echo "  carrier_canceller-abstract     LEF and slow and fast timing views of the placed partition"
	@echo "  carrier_canceller-cts, -route, -final, -views   clock tree, routing, GDS and the abstract views of each corner"
	@echo "  echo_canceller-blackbox        synthesis of the top with the partitions as black boxes"
	@echo "  echo_canceller-bench           the top's bench on the RTL, once for each set of plusargs"
	@echo "  step-recovery-bad              the bench's step recovery seen to fail on a step that does not recover"
	@echo "  estimator-lockstep             the estimator beside release 1.2's on random stimulus, sum for sum and output for output"
	@echo "                                 (LOCKSTEP_SEEDS, LOCKSTEP_CYCLES; the design review's size is 11 and 5000000)"
	@echo "  estimator-lockstep-bad         the lockstep seen to fail on a partial sum left standing and a limit one too low"
	@echo "  reset-window-bad               the busy window after a core reset seen to fail on a bridge one ring edge late or early"
	@echo "  bridge-reset-skew              the register bridge across each reset with one handshake register's clear 30 ps"
	@echo "                                 early or late, and each active flag or the request toggle 30 ps and 5 ns"
	@echo "                                 late, swept in 10 ps steps (SKEW_PLUSARGS)"
	@echo "  bridge-reset-skew-bad          the skew bench seen to fail on release 1.4's bridge, which clears both sides on"
	@echo "                                 either reset"
	@echo "  echo_canceller-place           floorplan, scan chains and placement of the top on the partition's views"
	@echo "  echo_canceller-cts, -route, -final   clock tree, routing, and the top's DEF, netlist and merged GDS"
	@echo "  echo_canceller-views           the top's LEF and its slow, typical and fast timing views"
	@echo "  echo_canceller-metal-eco-trial a function-neutral change in metal alone on release 1.4's routed top, with its"
	@echo "                                 DEF, netlist, SPEF, GDS and timing at each corner; its net and cells are"
	@echo "                                 those of release 1.4's layout, so run it at commit a931a4a"
	@echo "  echo_canceller-metal-eco-signoff  the trial's frozen, equiv, rtl, structure, drc, lvs, antenna and slack checks,"
	@echo "                                 on a copy of the top's sign-off configuration in the trial's folder"
	@echo "  echo_canceller-pin-map         the top's pin map as CSV and table, with each pin checked against its edge"
	@echo "  echo_canceller-pin-map-bad     the pin map seen to fail on a copy of the DEF with three broken pins"
	@echo "  handoff                        GDS, LEF, Liberty, netlist, SPEF and hand-off SDC of both levels and the pin map"
	@echo "  handoff-sdc                    each level's hand-off SDCs, with the clock arrivals of its routed layout"
	@echo "  handoff-sdc-timing             port slack of each hand-off SDC against the project's SDC, kinder by 1 ps at most"
	@echo "  handoff-sdc-timing-bad         the port slack comparison seen to fail on outputs 3 ps kinder, inputs 12 ps more pessimistic"
	@echo "  handoff-sdc-bad                the hand-off SDC check seen to fail on copies with a source, a path or a helper"
	@echo "  echo_canceller-flat-timing     flat timing of both levels at the slow and fast corner in func and shift mode"
	@echo "  echo_canceller-flat-timing-bad the flat timing seen to fail without a partition's SPEF"
	@echo "  echo_canceller-boundary-timing the partitions' boundary paths on their views and flat, and a table of both"
	@echo "  echo_canceller-boundary-timing-bad  the boundary timing seen to fail on bad inputs, and its table on a bad log"
	@echo "  signoff-early LEVEL=NAME       early sign-off of a level's constraints (carrier_canceller, echo_canceller)"
	@echo "  signoff-function LEVEL=NAME    lock, design, bench, coverage and mutants of a level"
	@echo "  cases-check                    the committed cases against the model's"
	@echo "  floorplan-check                floorplan, spare cell and scan targets of the placed partition"
	@echo "  spares-check-bad               the spare cell check seen to fail on a spare cell missing and one on a keep-out,"
	@echo "                                 and the chain check on a plain flip-flop that is not a spare"
	@echo "  scan-shift-check               flush of all 20 chains of the assembled netlist in shift mode"
	@echo "  scan-shift-check-bad           the flush check seen to fail on a plain flip-flop that is not a spare"
	@echo "  control-x-check                four-state run of the netlist: no control output unknown after reset"
	@echo "  em-check LEVEL=NAME            current of each supply grid segment of a level's sign-off against the LEF's limit"
	@echo "  em-check-bad                   the current check seen to fail on a rail over its limit"
	@echo "  floorplan-measure              the partition's starting utilization and outline and the top's channels"
	@echo "  floorplan-measure-bad          the floorplan figures seen to fail on a channel too wide"
	@echo "  delay-path-check               register stages from the decision register to each partition's delay ports"
	@echo "  delay-path-check-bad           the stage count seen to fail on a partition one stage late"
	@echo "  worst-paths SIGNOFF_BUILD=DIR  worst setup and hold paths of both levels from the sign-off's timing reports"
	@echo "  worst-paths-bad SIGNOFF_BUILD=DIR  the path reader seen to fail on a report row it cannot read and a cut path"
	@echo "  power-breakdown SIGNOFF_BUILD=DIR RUN=NAME  power by unit and class, clock gates, ungated flip-flops and SRAM"
	@echo "                                 accesses of run NAME's sign-off, written to runs/power-breakdown-NAME.rst"
	@echo "  power-breakdown-bad SIGNOFF_BUILD=DIR  the breakdown seen to fail on a missing instance and an unread activity line"
	@echo "  signoff                        every level to GDS, the whole sign-off of each, flat timing and the simulations"
	@echo "  release                        make signoff with the sign-off's release bars at every level"
	@echo "  carrier_canceller-drc-whole-deck, echo_canceller-drc-whole-deck   a level's DRC with the kit's extra rules on, in its own folder"
	@echo "  ci                             every landing check, as CI runs them"
	@echo "  clean                          remove $(PARTITION_BUILD) and $(TOP_SYNTH)"
	@echo "A stage runs again only when the contents of its inputs change. Tools use $(THREADS) threads."

# Partition synthesis, and the spare cells that the layout tool adds to its netlist
carrier_canceller-synth: $(PARTITION_SYNTH)/carrier_canceller.v

$(PARTITION_BUILD)/synth.key: FORCE
	$(call key,$@,$(SYNTHESIS_VERSION) $(PARTITION_PARAMETERS) $(THREADS),$(PARTITION_FILES) $(PARTITION_SDC) \
		$(call slow_libraries,$(PARTITION_SRAMS)) $(call lefs,$(PARTITION_SRAMS)) tools/synthesize.tcl tools/tools.mk)

# Clearing the folder takes the spare cells' netlist too, so their key goes with it.
$(PARTITION_SYNTH)/carrier_canceller_synthesized.v: $(PARTITION_BUILD)/synth.key
	rm -rf $(PARTITION_SYNTH) $(PARTITION_BUILD)/spares.key
	$(call synthesize,carrier_canceller,$(PARTITION_SDC),$(PARTITION_SYNTH),$(PARTITION_PARAMETERS),, \
		$(call slow_libraries,$(PARTITION_SRAMS)),$(call lefs,$(PARTITION_SRAMS)),$(PARTITION_FILES)) \
		> $(PARTITION_BUILD)/synth.log 2>&1 || { tail -20 $(PARTITION_BUILD)/synth.log; exit 1; }
	@grep -E "$(SYNTHESIS_SUMMARY)" $(PARTITION_BUILD)/synth.log

$(PARTITION_BUILD)/spares.key: $(PARTITION_SYNTH)/carrier_canceller_synthesized.v FORCE
	$(call key,$@,$(LAYOUT_VERSION),$< $(SPARE_SCRIPTS) $(PARTITION_CONFIG) $(call typical_libraries,$(PARTITION_SRAMS)) \
		$(call lefs,$(PARTITION_SRAMS)) tools/tools.mk)

$(PARTITION_SYNTH)/carrier_canceller.v: $(PARTITION_BUILD)/spares.key
	rm -rf $(PARTITION_BUILD)/spares
	$(call layout_flow,$(PARTITION_CONFIG),$(PARTITION_BUILD)/spares,,run RUN_SCRIPT=$(abspath flow/add_spares.tcl) \
		RUN_LOG_NAME_STEM=spares SPARES_INPUT=$(abspath $(PARTITION_SYNTH))/carrier_canceller_synthesized.v \
		SPARES_OUTPUT=$(abspath $@)) > $(PARTITION_BUILD)/spares.log 2>&1 || { tail -20 $(PARTITION_BUILD)/spares.log; exit 1; }
	@grep -E "^add_spares\.tcl: [0-9]" $(PARTITION_BUILD)/spares.log

# Partition equivalence of netlist and RTL
carrier_canceller-equivalence: $(PARTITION_SYNTH)/carrier_canceller.v
	$(call equivalence,$(PARTITION_SYNTH),carrier_canceller,carrier_canceller.v, \
		$(call slow_libraries,$(PARTITION_SRAMS)),core_clk) > $(abspath $(PARTITION_BUILD))/equivalence.log 2>&1 \
		|| { tail -20 $(abspath $(PARTITION_BUILD))/equivalence.log; exit 1; }
	@tail -1 $(PARTITION_BUILD)/equivalence.log

# Partition equivalence of the placed netlist, with its scan cells held in functional mode, and RTL
carrier_canceller-equivalence-placed: $(PARTITION_BUILD)/placed.def
	python3 scripts/detach_outputs.py $(PARTITION_SYNTH)/placed.v $(PARTITION_SYNTH)/placed_functional.v scan_out
	$(call equivalence_placed,$(PARTITION_SYNTH),carrier_canceller,placed_functional.v, \
		$(call slow_libraries,$(PARTITION_SRAMS)),core_clk,$(PARTITION_FILES),scan_out) \
		> $(abspath $(PARTITION_BUILD))/equivalence_placed.log 2>&1 \
		|| { tail -20 $(abspath $(PARTITION_BUILD))/equivalence_placed.log; exit 1; }
	@tail -1 $(PARTITION_BUILD)/equivalence_placed.log

# Partition floorplan, pins, scan swap and power grid
carrier_canceller-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb

# The layout starts from the synthesized netlist and adds the spare cells after global placement. The netlist with
# the spares, which the sign-off compares with, is built first.
$(PARTITION_BUILD)/floorplan.key: $(PARTITION_SYNTH)/carrier_canceller_synthesized.v $(PARTITION_SYNTH)/carrier_canceller.v FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(THREADS),$< $(PARTITION_SDC) $(PARTITION_CONFIG) $(PARTITION_HOOKS) \
		$(call lefs,$(PARTITION_SRAMS)) tools/tools.mk)

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_BUILD)/floorplan.key
	rm -rf $(PARTITION_FLOW)
	mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION_SYNTH)/carrier_canceller_synthesized.v $(PARTITION_RESULTS)/1_2_yosys.v
	cp $(PARTITION_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(call layout_flow,$(PARTITION_CONFIG),$(PARTITION_FLOW),$(PARTITION_RESULTS)/1_2_yosys.v \
		$(PARTITION_RESULTS)/1_2_yosys.sdc,floorplan) > $(PARTITION_BUILD)/floorplan.log 2>&1 \
		|| { tail -20 $(PARTITION_BUILD)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|pins|scan)\.tcl: [^s]" $(PARTITION_BUILD)/floorplan.log

# Partition placement, DEF and placed timing
carrier_canceller-place: $(PARTITION_BUILD)/placed.def

$(PARTITION_BUILD)/place.key: $(PARTITION_RESULTS)/2_floorplan.odb FORCE
	$(call key,$@,$(LAYOUT_VERSION) $(THREADS),$< $(PARTITION_SDC) $(PARTITION_CONFIG) $(PARTITION_HOOKS) \
		$(call slow_libraries,$(PARTITION_SRAMS)) tools/tools.mk tools/report_placed.tcl flow/check_placed.tcl)

$(PARTITION_BUILD)/placed.def: $(PARTITION_BUILD)/place.key
	rm -f $(PARTITION_RESULTS)/3_*
	$(call layout_flow,$(PARTITION_CONFIG),$(PARTITION_FLOW),$(PARTITION_RESULTS)/2_floorplan.odb \
		$(PARTITION_RESULTS)/2_floorplan.sdc,place) > $(PARTITION_BUILD)/place.log 2>&1 \
		|| { tail -20 $(PARTITION_BUILD)/place.log; exit 1; }
	@grep -E "^scan\.tcl: chain|$(PLACEMENT_SUMMARY)" $(PARTITION_BUILD)/place.log
	$(call report_placed,$(PARTITION_RESULTS)/3_place.odb,$(PARTITION_SDC),$(call slow_libraries,$(PARTITION_SRAMS)), \
		$@,$(PARTITION_BUILD)/placed_timing.log,$(PARTITION_SYNTH)/placed.v) > /dev/null
	@grep -E "^(wns|tns|report_placed)|$(ROUTABILITY_SUMMARY)" $(PARTITION_BUILD)/placed_timing.log

# Picture of the placed partition
carrier_canceller-picture: $(PARTITION_BUILD)/placed.png

# The spare cells stand out in the picture, each group named, and the log counts them.
define picture_script
foreach lef {$(call lefs,$(PARTITION_SRAMS))} { read_lef $$lef }
read_def $(abspath $(PARTITION_BUILD))/placed.def
source $(abspath flow/spares.tcl)
set block [ord::get_db_block]
show_spares $$block picture
set die [$$block getDieArea]
set units [$$block getDbUnitsPerMicron]
save_image -area [lmap value [list [$$die xMin] [$$die yMin] [$$die xMax] [$$die yMax]] {expr {double($$value) / $$units}}] \
    -resolution [expr {double([$$die dx]) / $$units / 2400}] $(abspath $(PARTITION_BUILD))/placed.png
endef

$(PARTITION_BUILD)/placed.png: $(PARTITION_BUILD)/placed.def flow/spares.tcl
	rm -f $@
	$(file >$(PARTITION_BUILD)/picture.tcl,$(picture_script))
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) -exit $(PARTITION_BUILD)/picture.tcl \
		> $(PARTITION_BUILD)/picture.log 2>&1 || { tail -20 $(PARTITION_BUILD)/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(PARTITION_BUILD)/picture.log; echo "carrier_canceller-picture: no picture written"; exit 1; }
	@grep -E "^picture: [0-9]+ spare|^picture: groups" $(PARTITION_BUILD)/picture.log

# Partition abstract from the placed database, one session for each corner
# The views are written from the SDC without its driving cells, which would otherwise enter every arc.
PARTITION_ABSTRACT = $(PARTITION_BUILD)/abstract
FAST_LIBRARY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
fast_libraries = $(FAST_LIBRARY) $(foreach macro,$(1),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)

carrier_canceller-abstract: $(PARTITION_ABSTRACT)/carrier_canceller_fast.lib

$(PARTITION_ABSTRACT)/carrier_canceller_fast.lib: $(PARTITION_BUILD)/placed.def flow/carrier_canceller/abstract.tcl
	rm -rf $(PARTITION_ABSTRACT)
	mkdir -p $(PARTITION_ABSTRACT)
	grep -v "set_driving_cell" $(PARTITION_SDC) > $(PARTITION_ABSTRACT)/abstract.sdc
	$(call write_abstract,slow,$(PARTITION_RESULTS)/3_place.odb,$(PARTITION_ABSTRACT)/abstract.sdc, \
		$(call slow_libraries,$(PARTITION_SRAMS)),$(PARTITION_ABSTRACT),$(PARTITION_ABSTRACT)/slow.log) > /dev/null
	$(call write_abstract,fast,$(PARTITION_RESULTS)/3_place.odb,$(PARTITION_ABSTRACT)/abstract.sdc, \
		$(call fast_libraries,$(PARTITION_SRAMS)),$(PARTITION_ABSTRACT),$(PARTITION_ABSTRACT)/fast.log) > /dev/null
	@grep -h "^abstract.tcl" $(PARTITION_ABSTRACT)/slow.log $(PARTITION_ABSTRACT)/fast.log

# Top synthesis, with the partitions as black boxes for an early check of the top's constraints
echo_canceller-blackbox: $(TOP_SYNTH)/echo_canceller_synthesized.v

$(TOP_BUILD)/blackbox.key: FORCE
	$(call key,$@,$(SYNTHESIS_VERSION) $(THREADS),$(TOP_FILES) $(TOP_SDC) $(call slow_libraries,$(TOP_SRAMS)) \
		$(call lefs,$(TOP_SRAMS)) tools/synthesize.tcl tools/tools.mk)

$(TOP_SYNTH)/echo_canceller_synthesized.v: $(TOP_BUILD)/blackbox.key
	rm -rf $(TOP_SYNTH)
	$(call synthesize,echo_canceller,$(TOP_SDC),$(TOP_SYNTH),,carrier_canceller, \
		$(call slow_libraries,$(TOP_SRAMS)),$(call lefs,$(TOP_SRAMS)),$(TOP_FILES)) \
		> $(TOP_BUILD)/blackbox.log 2>&1 || { tail -20 $(TOP_BUILD)/blackbox.log; exit 1; }
	@grep -E "$(SYNTHESIS_SUMMARY)" $(TOP_BUILD)/blackbox.log

# Bench of the top on the RTL, one run for each set of plusargs of its design description
BENCH_BUILD = $(BUILD)/bench
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = tb/sg13g2_slgcp_1.sv $(foreach macro,$(TOP_SRAMS),$(SRAM_MODELS)/$(macro).v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
bench_words = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"]; print(" ".join(d[sys.argv[2]]))' designs/echo_canceller.json $(1))

echo_canceller-bench:
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(TOP_FILES) $(call bench_words,files) $(BENCH_MODELS) > $(BENCH_BUILD)/echo_canceller.f
	@python3 -c 'import json; print("\n".join(json.load(open("designs/echo_canceller.json"))["bench"]["plusargs"] or [""]))' \
		> $(BENCH_BUILD)/plusargs.txt
	@while read -r plusargs; do \
		echo "bench: run $${plusargs:-with no plusargs}"; \
		$(call simulate,$(BENCH_BUILD)/echo_canceller.f,echo_canceller_tb,1,$$plusargs +period_ns=8.47) \
			> $(BENCH_BUILD)/run.log 2>&1 || { tail -20 $(BENCH_BUILD)/run.log; exit 1; }; \
		grep -q "^BENCH PASS" $(BENCH_BUILD)/run.log || { tail -20 $(BENCH_BUILD)/run.log; exit 1; }; \
		tail -1 $(BENCH_BUILD)/run.log; \
	done < $(BENCH_BUILD)/plusargs.txt

# Step recovery figure seen to fail on a case whose residual still falls in the settled window after the step
# The case's words must all match, so that the recovery measurement alone fails the run.
STEP_RECOVERY_BAD = $(BUILD)/step_recovery_bad

step-recovery-bad:
	@mkdir -p $(STEP_RECOVERY_BAD)
	@printf '%s\n' $(TOP_FILES) $(call bench_words,files) $(BENCH_MODELS) > $(STEP_RECOVERY_BAD)/echo_canceller.f
	@echo "step-recovery-bad: run +test=step_recovery_bad +seed=2"
	@$(call simulate,$(STEP_RECOVERY_BAD)/echo_canceller.f,echo_canceller_tb,1,+test=step_recovery_bad +seed=2 +period_ns=8.47) \
		> $(STEP_RECOVERY_BAD)/run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(STEP_RECOVERY_BAD)/run.log; then \
		tail -20 $(STEP_RECOVERY_BAD)/run.log; echo "step-recovery-bad: the bench passed a step that does not recover"; exit 1; fi
	@grep -q "^BENCH FAIL" $(STEP_RECOVERY_BAD)/run.log \
		&& grep -q "no recovery after the one-sample step at sample 500$$" $(STEP_RECOVERY_BAD)/run.log \
		&& grep -q "^\[.*\] 1 bench errors, 0 output mismatches, 0 ring errors, 0 framer errors" $(STEP_RECOVERY_BAD)/run.log \
		&& ! grep -q "^FIGURE step_recovery_samples" $(STEP_RECOVERY_BAD)/run.log \
		|| { tail -20 $(STEP_RECOVERY_BAD)/run.log; echo "step-recovery-bad: failed for another reason"; exit 1; }
	@echo "step-recovery-bad: the bench reports no recovery after the step at sample 500, with every word matching"

# Busy window after a core reset seen to fail on two copies of the register bridge
# The late copy moves bridge_active one ring edge after the RTL's at the fall and at the rise, which the packet at the
# start of the reset and the write with ring edge 1 close to the rise show. The early copy takes bridge_active from the core side's active flag itself, without the ring
# side's synchronizer, so every write at ring edge 2 is accepted.
RESET_WINDOW_BAD = $(BUILD)/reset_window_bad
reset_window_files = $(patsubst rtl/register_bridge.sv,$(RESET_WINDOW_BAD)/$(1)/register_bridge.sv,$(TOP_FILES)) \
	$(call bench_words,files) $(BENCH_MODELS)
reset_window_end = ^\[.*\] $(1) bench errors, 0 output mismatches, 0 ring errors, 0 framer errors

reset-window-bad:
	@mkdir -p $(RESET_WINDOW_BAD)/late $(RESET_WINDOW_BAD)/early
	@sed -e 's/^\(    logic  *core_active_sync;\)$$/\1\n    logic             bridge_ready;/' \
		-e "s/^\(  *\)bridge_active <= 1'b0;/\1bridge_active <= 1'b0;\n\1bridge_ready <= 1'b0;/" \
		-e "s/^\(  *\)bridge_active <= core_active_sync;/\1bridge_ready <= core_active_sync;\n\1bridge_active <= bridge_ready;/" \
		rtl/register_bridge.sv > $(RESET_WINDOW_BAD)/late/register_bridge.sv
	@sed -e 's/^\(  *\)bridge_active <= core_active_sync;/\1bridge_active <= core_active;/' \
		rtl/register_bridge.sv > $(RESET_WINDOW_BAD)/early/register_bridge.sv
	@test "$$(diff rtl/register_bridge.sv $(RESET_WINDOW_BAD)/late/register_bridge.sv | grep -c '^>')" -eq 4 \
		&& test "$$(diff rtl/register_bridge.sv $(RESET_WINDOW_BAD)/early/register_bridge.sv | grep -c '^>')" -eq 1 \
		|| { echo "reset-window-bad: the bridge no longer takes the changes"; exit 1; }
	@for variant in late early; do \
		echo "reset-window-bad: run +test=resets +seed=7 on the $$variant bridge"; \
		printf '%s\n' $(call reset_window_files,$$variant) > $(RESET_WINDOW_BAD)/$$variant/echo_canceller.f; \
		$(call simulate,$(RESET_WINDOW_BAD)/$$variant/echo_canceller.f,echo_canceller_tb,1,+test=resets +seed=7 +period_ns=8.47) \
			> $(RESET_WINDOW_BAD)/$$variant/run.log 2>&1; \
		if grep -q "^BENCH PASS" $(RESET_WINDOW_BAD)/$$variant/run.log || ! grep -q "^BENCH FAIL" $(RESET_WINDOW_BAD)/$$variant/run.log; then \
			tail -20 $(RESET_WINDOW_BAD)/$$variant/run.log; echo "reset-window-bad: the bench did not fail on the $$variant bridge"; exit 1; fi; \
	done
	@grep -q "window.hex line 5: byte 2 at ring edge 4 after the core reset, status .2, the model gives .0$$" $(RESET_WINDOW_BAD)/late/run.log \
		&& grep -q "packet during the core reset: status 00, expected busy$$" $(RESET_WINDOW_BAD)/late/run.log \
		&& grep -q "$(call reset_window_end,4)" $(RESET_WINDOW_BAD)/late/run.log \
		|| { tail -20 $(RESET_WINDOW_BAD)/late/run.log; echo "reset-window-bad: the late bridge failed for another reason"; exit 1; }
	@for line in 0 2 4; do \
		grep -q "window.hex line $$line: byte 2 at ring edge 2 after the core reset, status .0, the model gives .2$$" \
			$(RESET_WINDOW_BAD)/early/run.log || exit 1; \
	done && grep -q "$(call reset_window_end,6)" $(RESET_WINDOW_BAD)/early/run.log \
		|| { tail -20 $(RESET_WINDOW_BAD)/early/run.log; echo "reset-window-bad: the early bridge failed for another reason"; exit 1; }
	@echo "reset-window-bad: the late bridge accepts a packet at the start of the reset and answers busy at ring edge 4 after it, and the early one accepts at edge 2, as the bench reports"

# Early sign-off of a level's constraints, on the placed partition or the top's netlist
EARLY_INPUT_carrier_canceller = $(PARTITION_BUILD)/placed.def
EARLY_INPUT_echo_canceller = $(TOP_SYNTH)/echo_canceller_synthesized.v

signoff-early: $(EARLY_INPUT_$(LEVEL))
	@test -n "$(EARLY_INPUT_$(LEVEL))" || { echo "signoff-early: LEVEL is carrier_canceller or echo_canceller"; exit 1; }
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $< --out $(BUILD)/$(LEVEL)/early

# Function checks of the sign-off on a level: lock, design, bench, coverage and mutants
signoff-function:
	@test -n "$(filter $(LEVEL),carrier_canceller echo_canceller)" || { echo "signoff-function: LEVEL is carrier_canceller or echo_canceller"; exit 1; }
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/$(LEVEL)/function

# Cases that the model writes, against the committed ones
cases-check:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)
	CASES_DIR=$(abspath $(BUILD)/cases) python3 -m model.generate_cases > $(BUILD)/cases.log 2>&1 || { tail -20 $(BUILD)/cases.log; exit 1; }
	@for folder in $(BUILD)/cases/*/; do \
		name=$$(basename $$folder); \
		diff -r -q $$folder tests/cases/$$name || { echo "cases-check: tests/cases/$$name differs from the model's"; exit 1; }; \
	done
	@for folder in tests/cases/*/; do \
		name=$$(basename $$folder); \
		if [ -f $$folder/conv.hex ] && [ ! -d $(BUILD)/cases/$$name ]; then echo "cases-check: the model no longer writes $$name"; exit 1; fi; \
	done
	@echo "cases-check: every case equals the model's"

# Floorplan and scan targets of the placed partition, and the check seen to fail on a bad input
floorplan-check: $(PARTITION_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $< --config $(PARTITION_CONFIG) --require-chains

floorplan-check-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
		--config tests/cases/floorplan_bad/config.mk > $(BUILD)/floorplan_bad.log 2>&1; then \
		cat $(BUILD)/floorplan_bad.log; echo "floorplan-check-bad: the check passed a bad floorplan"; exit 1; fi
	@grep -q "clock pin: FAIL" $(BUILD)/floorplan_bad.log || { cat $(BUILD)/floorplan_bad.log; echo "floorplan-check-bad: failed for another reason"; exit 1; }
	@echo "floorplan-check-bad: the check rejects the misplaced clock pin"

# Spare cell check of the placed partition seen to fail on a copy of its DEF with one spare cell gone and another
# moved onto the SRAMs' keep-out, which the SRAM's own keep-out check also finds, and the chain check on a copy
# with one spare flip-flop renamed out of the spare_ prefix
SPARES_BAD = $(BUILD)/spares_check_bad

spares-check-bad: $(PARTITION_BUILD)/placed.def
	@rm -rf $(SPARES_BAD)
	@mkdir -p $(SPARES_BAD)
	@awk '$$2 == "spare_g03_xor2_0" && $$3 ~ /^sg13g2_/ { next } \
		$$2 == "spare_g05_nand2_0" && $$3 ~ /^sg13g2_/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 400320 1100160 )") } { print }' \
		$< > $(SPARES_BAD)/placed.def
	@if python3 scripts/check_floorplan.py --def $(SPARES_BAD)/placed.def --config $(PARTITION_CONFIG) \
		> $(SPARES_BAD)/check.log 2>&1; then \
		cat $(SPARES_BAD)/check.log; echo "spares-check-bad: the check passed a missing spare cell and one on the keep-out"; exit 1; fi
	@grep -q "spare cells: FAIL: .*spare_g03_xor2_0 is missing" $(SPARES_BAD)/check.log \
		&& grep -q "spare keep-outs: FAIL: 1 spare cells .* such as spare_g05_nand2_0" $(SPARES_BAD)/check.log \
		&& grep -q "keep-out u_core.*: FAIL: .* 1 cells in it such as spare_g05_nand2_0" $(SPARES_BAD)/check.log \
		&& [ $$(grep -c ": FAIL: " $(SPARES_BAD)/check.log) -eq 3 ] \
		|| { cat $(SPARES_BAD)/check.log; echo "spares-check-bad: failed for another reason"; exit 1; }
	@echo "spares-check-bad: the check rejects a missing spare cell and a spare cell on the SRAMs' keep-out"
	@sed 's/\bspare_g07_dfrbpq_0\b/u_core.stray_flop/g' $< > $(SPARES_BAD)/renamed.def
	@if python3 scripts/check_floorplan.py --def $(SPARES_BAD)/renamed.def --config $(PARTITION_CONFIG) \
		> $(SPARES_BAD)/renamed.log 2>&1; then \
		cat $(SPARES_BAD)/renamed.log; echo "spares-check-bad: the check passed a plain flip-flop outside the chains"; exit 1; fi
	@grep -q "scan chains: FAIL: .* 27 spare flip-flops outside the chains, 1 other plain flip-flops such as u_core.stray_flop" \
		$(SPARES_BAD)/renamed.log \
		&& grep -q "spare cells: FAIL: .*spare_g07_dfrbpq_0 is missing" $(SPARES_BAD)/renamed.log \
		&& [ $$(grep -c ": FAIL: " $(SPARES_BAD)/renamed.log) -eq 2 ] \
		|| { cat $(SPARES_BAD)/renamed.log; echo "spares-check-bad: failed for another reason"; exit 1; }
	@echo "spares-check-bad: the chain check rejects a plain flip-flop whose name does not begin with spare_"

# Placed-design check seen to fail on constraints with an exception that matches nothing
placed-check-bad: $(PARTITION_BUILD)/placed.def
	@if $(call report_placed,$(PARTITION_RESULTS)/3_place.odb,tests/cases/placed_check_bad/unmatched.sdc, \
		$(call slow_libraries,$(PARTITION_SRAMS)),$(BUILD)/placed_check_bad.def,$(BUILD)/placed_check_bad.log,) \
		> /dev/null 2>&1; then echo "placed-check-bad: the check passed a constraint that matches nothing"; exit 1; fi
	@grep -q "FAIL: constraint matches nothing" $(BUILD)/placed_check_bad.log \
		|| { tail -5 $(BUILD)/placed_check_bad.log; echo "placed-check-bad: failed for another reason"; exit 1; }
	@echo "placed-check-bad: the check rejects a constraint that matches nothing"

# Pin map of the top, checked against the edges of the interface description
PIN_MAP = $(ECHO_CANCELLER_BUILD)/pin_map

echo_canceller-pin-map: $(PIN_MAP).csv

$(PIN_MAP).csv: $(ECHO_CANCELLER_BUILD)/final.gds scripts/pin_map.py doc/interface.rst
	python3 scripts/pin_map.py --def $(ECHO_CANCELLER_BUILD)/final.def --ports doc/interface.rst \
		--csv $@ --rst $(PIN_MAP).rst

# Pin map seen to fail on a copy of the top's DEF with a pin on the wrong edge, one off the edge and one without a shape
PIN_MAP_BAD = $(ECHO_CANCELLER_BUILD)/pin_map_bad

echo_canceller-pin-map-bad: $(ECHO_CANCELLER_BUILD)/final.gds
	@rm -rf $(PIN_MAP_BAD)
	@mkdir -p $(PIN_MAP_BAD)
	python3 scripts/break_pins.py --def $(ECHO_CANCELLER_BUILD)/final.def --out $(PIN_MAP_BAD)/final.def \
		--wrong-edge conv_valid --off-edge framer_valid --no-shape ring_in_frame
	@if python3 scripts/pin_map.py --def $(PIN_MAP_BAD)/final.def --ports doc/interface.rst \
		--csv $(PIN_MAP_BAD)/pin_map.csv --rst $(PIN_MAP_BAD)/pin_map.rst > $(PIN_MAP_BAD)/pin_map.log 2>&1; then \
		cat $(PIN_MAP_BAD)/pin_map.log; echo "echo_canceller-pin-map-bad: the pin map passed three broken pins"; exit 1; fi
	@for fault in "conv_valid is on the east edge" "framer_valid at .* touches no die edge" "ring_in_frame has no pin shape"; do \
		grep -q "FAIL: $$fault" $(PIN_MAP_BAD)/pin_map.log || { cat $(PIN_MAP_BAD)/pin_map.log; \
		echo "echo_canceller-pin-map-bad: no fault '$$fault'"; exit 1; }; done
	@test ! -e $(PIN_MAP_BAD)/pin_map.csv || { echo "echo_canceller-pin-map-bad: a map was written"; exit 1; }
	@echo "echo_canceller-pin-map-bad: the pin map rejects a pin on the wrong edge, one off the edge and one without a shape"

# Hand-off views of both levels
# Each level's GDS, LEF, Liberty of each corner, final netlist, nominal SPEF and those of the slow and fast corner,
# the hand-off SDC of both modes with the clock arrivals that it assumes, and the top's pin map.
HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS = carrier_canceller echo_canceller
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
handoff_sdc_func = $(1).sdc
handoff_sdc_shift = $(1)_shift.sdc

# Final netlist, extracted wires and libraries of each level
# CORNER in a SPEF's path stands for the corner's name: each corner is timed on its own extraction.
HANDOFF_SPEF_carrier_canceller ?= $(PARTITION_BUILD)/spef/CORNER.spef
HANDOFF_NETLIST_carrier_canceller ?= $(PARTITION_BUILD)/final.v
HANDOFF_SPEF_echo_canceller ?= $(ECHO_CANCELLER_SPEF)/CORNER.spef
HANDOFF_NETLIST_echo_canceller ?= $(ECHO_CANCELLER_BUILD)/final.v
handoff_libraries_carrier_canceller = $(call $(1)_libraries,$(PARTITION_SRAMS))
handoff_libraries_echo_canceller = $(call echo_canceller_libraries_with_partition,$(1))

# Hand-off SDCs, which tools/handoff.mk writes with the arrivals measured on each routed level
HANDOFF_CONSTRAINTS = $(BUILD)/handoff_sdc
include tools/handoff.mk

# Clock arrival at a level's flip-flops, one session a corner and mode
# OpenSTA times the level here as the port slack comparison below does. The layout tool's figures on the routed
# database put release 1.3's top 6.1 ps from the project's SDC.
STA ?= sta
# $(call clock_arrival,LEVEL,CORNER,MODE)
clock_arrival = ARRIVAL_CORNER=$(2) ARRIVAL_MODE=$(3) ARRIVAL_LIBRARIES="$(call handoff_libraries_$(1),$(2))" \
	ARRIVAL_NETLIST=$(HANDOFF_NETLIST_$(1)) ARRIVAL_TOP=$(1) ARRIVAL_SPEF=$(subst CORNER,$(2),$(HANDOFF_SPEF_$(1))) \
	ARRIVAL_SDC=constraints/$(call handoff_sdc_$(3),$(1)) ARRIVAL_TABLE=$(HANDOFF_CONSTRAINTS)/$(1)/arrival_$(3)_$(2).txt \
	$(STA) -no_init -exit flow/clock_arrival.tcl > $(HANDOFF_CONSTRAINTS)/$(1)/arrival_$(3)_$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_CONSTRAINTS)/$(1)/arrival_$(3)_$(2).log; exit 1; }

# Check that each hand-off SDC reads on its own
# A hand-off SDC fails if it still sources a file, calls the sign-off's arrival procs, names a reference pin or holds
# an absolute path; grep's status 2 (an unreadable file) fails it too.
HANDOFF_FORBIDDEN = \<source\>|\<at_mean_arrival\>|\<mean_clock_arrival\>|-reference_pin|/opt/|(^|[[:space:]{"[])/[^[:space:]]
# $(call check_standalone,FILES)
check_standalone = for file in $(1); do \
	matches=$$(grep -nE '$(HANDOFF_FORBIDDEN)' $$file); status=$$?; \
	if [ $$status -ne 1 ]; then echo "$$matches"; echo "handoff: FAIL: $$file does not read on its own"; exit 1; fi; \
	echo "handoff: $$file reads on its own"; done

# Port slack of each hand-off SDC against the project's SDC, each read alike with the level's netlist, libraries and SPEF
# Setup is compared at the slow corner and hold at the fast corner, whose arrivals the hand-off figures take in.
# A port fails if the hand-off SDC gives it more slack than the project's SDC by over 1 ps, which the figures' rounding
# to 0.1 ps stays well inside, or less slack by over 10 ps.
HANDOFF_KINDER_PS = 1
HANDOFF_PESSIMISM_PS = 10
# $(call port_slack,LEVEL,MODE,CORNER,SDC,STEM,REFERENCE_STEM)
port_slack = PORT_SLACK_LABEL="$(1) $(2) $(3)" PORT_SLACK_LIBRARIES="$(call handoff_libraries_$(1),$(3))" \
	PORT_SLACK_NETLIST=$(HANDOFF_NETLIST_$(1)) PORT_SLACK_TOP=$(1) PORT_SLACK_SPEF=$(subst CORNER,$(3),$(HANDOFF_SPEF_$(1))) \
	PORT_SLACK_SDC=$(strip $(4)) PORT_SLACK_TABLE=$(strip $(5)).txt $(if $(strip $(6)),PORT_SLACK_REFERENCE=$(strip $(6)).txt \
	PORT_SLACK_SIDE=$(if $(filter slow,$(3)),max,min) \
	PORT_SLACK_KINDER=$(HANDOFF_KINDER_PS) PORT_SLACK_PESSIMISM=$(HANDOFF_PESSIMISM_PS)) \
	$(STA) -no_init -exit scripts/port_slack.tcl > $(strip $(5)).log 2>&1
handoff_slack_stem = $(HANDOFF_CONSTRAINTS)/$(1)/slack_$(2)_$(3)

handoff-sdc-timing: handoff-sdc
	@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call port_slack,$(level),$(mode),$(corner),constraints/$(call handoff_sdc_$(mode),$(level)), \
	        $(call handoff_slack_stem,$(level),$(mode),$(corner))_project) \
	    || { tail -5 $(call handoff_slack_stem,$(level),$(mode),$(corner))_project.log; exit 1; }; \
	    $(call port_slack,$(level),$(mode),$(corner),$(HANDOFF_CONSTRAINTS)/$(level)/$(call handoff_sdc_$(mode),$(level)), \
	        $(call handoff_slack_stem,$(level),$(mode),$(corner))_handoff,$(call handoff_slack_stem,$(level),$(mode),$(corner))_project) \
	    || failed="$$failed $(level)_$(mode)_$(corner)"; \
	    grep -h "^port_slack.tcl: .*\(kindest\|FAIL\)" $(call handoff_slack_stem,$(level),$(mode),$(corner))_handoff.log;))) \
	if [ -n "$$failed" ]; then echo "handoff-sdc-timing: failed in$$failed"; exit 1; fi
	@echo "handoff-sdc-timing: no hand-off SDC is kinder than the project's SDC by over $(HANDOFF_KINDER_PS) ps or more pessimistic by over $(HANDOFF_PESSIMISM_PS) ps"

# $(call hand_off,LEVEL,BUILD_DIR,VIEWS_DIR,SPEF)
hand_off = mkdir -p $(HANDOFF)/$(1) && \
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v && \
	cp $(4) $(HANDOFF)/$(1)/$(1).spef && \
	$(foreach corner,$(HANDOFF_CORNERS),cp $(subst CORNER,$(corner),$(HANDOFF_SPEF_$(1))) $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) \
	cp $(3)/$(1).lef $(foreach corner,slow typical fast,$(3)/$(1)_$(corner).lib) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(1)/$(call handoff_sdc_$(mode),$(1))) \
		$(HANDOFF_CONSTRAINTS)/$(1)/$(1)_clock_arrival.csv $(HANDOFF)/$(1)/

# The hand-off SDCs are written and timed by a make of their own, once the views have built both layouts.
handoff: carrier_canceller-views echo_canceller-views echo_canceller-pin-map
	$(MAKE) --no-print-directory handoff-sdc-timing
	rm -rf $(HANDOFF)
	$(call hand_off,carrier_canceller,$(PARTITION_BUILD),$(PARTITION_VIEWS),$(PARTITION_RESULTS)/6_final.spef)
	$(call hand_off,echo_canceller,$(ECHO_CANCELLER_BUILD),$(ECHO_CANCELLER_VIEWS),$(ECHO_CANCELLER_BUILD)/final.spef)
	cp $(PIN_MAP).csv $(HANDOFF)/echo_canceller/echo_canceller_pins.csv
	cp $(PIN_MAP).rst $(HANDOFF)/echo_canceller/echo_canceller_pins.rst
	@$(call check_standalone,$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
		$(HANDOFF)/$(level)/$(call handoff_sdc_$(mode),$(level)))))
	@find $(HANDOFF) -type f | sort | while read -r file; do echo "handoff: $$file $$(wc -c < $$file) bytes"; done

# Standalone check seen to fail on copies of the partition's hand-off SDC, each with one line of tests/cases/handoff_sdc_bad
HANDOFF_BAD = $(BUILD)/handoff_sdc_bad

handoff-sdc-bad: $(HANDOFF_CONSTRAINTS)/carrier_canceller/carrier_canceller_clock_arrival.csv
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@cp $(HANDOFF_CONSTRAINTS)/carrier_canceller/carrier_canceller.sdc $(HANDOFF_BAD)/good.sdc
	@($(call check_standalone,$(HANDOFF_BAD)/good.sdc)) > $(HANDOFF_BAD)/good.log 2>&1 \
		|| { cat $(HANDOFF_BAD)/good.log; echo "handoff-sdc-bad: the check fails the unchanged copy"; exit 1; }
	@count=0; while IFS= read -r fault; do \
		count=$$((count + 1)); copy=$(HANDOFF_BAD)/bad_$$count.sdc; \
		{ cat $(HANDOFF_BAD)/good.sdc; printf '%s\n' "$$fault"; } > $$copy; \
		if ($(call check_standalone,$$copy)) > $(HANDOFF_BAD)/bad_$$count.log 2>&1; then \
			cat $(HANDOFF_BAD)/bad_$$count.log; echo "handoff-sdc-bad: the check passed a copy with '$$fault'"; exit 1; fi; \
		grep -qF "$$fault" $(HANDOFF_BAD)/bad_$$count.log && grep -q "FAIL: $$copy does not read" $(HANDOFF_BAD)/bad_$$count.log \
			|| { cat $(HANDOFF_BAD)/bad_$$count.log; echo "handoff-sdc-bad: failed for another reason"; exit 1; }; \
		echo "handoff-sdc-bad: the check rejects '$$fault'"; \
	done < tests/cases/handoff_sdc_bad/faults.txt; \
	[ $$count -gt 0 ] || { echo "handoff-sdc-bad: no faults in tests/cases/handoff_sdc_bad/faults.txt"; exit 1; }

# Port slack comparison seen to fail on two copies of the partition's hand-off SDC, each on its own side alone
# One has its output delays 3 ps early, which makes it kinder than the project's SDC, and the other its input delays
# 12 ps late, just past the pessimism limit.
HANDOFF_TIMING_BAD = $(BUILD)/handoff_sdc_timing_bad
# $(call move_delays,COMMAND,PICOSECONDS,COPY)
move_delays = awk '/^$(1) .* -max / { $$2 = sprintf("%.4f", $$2 + ($(2)) / 1000); changed++ } { print } END { exit !changed }' \
	$(HANDOFF_CONSTRAINTS)/carrier_canceller/carrier_canceller.sdc > $(HANDOFF_TIMING_BAD)/$(3).sdc \
	|| { echo "handoff-sdc-timing-bad: no $(1) -max to move"; exit 1; }
# $(call timing_bad,COPY,WHAT,FAILED_GROUP,PASSED_GROUP,COUNTS)
timing_bad = if $(call port_slack,carrier_canceller,func,slow,$(HANDOFF_TIMING_BAD)/$(1).sdc,$(HANDOFF_TIMING_BAD)/$(1), \
	$(HANDOFF_TIMING_BAD)/project); then echo "handoff-sdc-timing-bad: the comparison passed $(2)"; exit 1; fi; \
	grep -q "$(strip $(3))" $(HANDOFF_TIMING_BAD)/$(1).log && grep -q "$(strip $(4)) .*: PASS$$" $(HANDOFF_TIMING_BAD)/$(1).log \
	&& grep -q "FAIL: carrier_canceller func slow: $(strip $(5))" $(HANDOFF_TIMING_BAD)/$(1).log \
	|| { tail -12 $(HANDOFF_TIMING_BAD)/$(1).log; echo "handoff-sdc-timing-bad: $(2) failed for another reason"; exit 1; }; \
	echo "handoff-sdc-timing-bad: the comparison rejects $(2)"

handoff-sdc-timing-bad: handoff-sdc
	@rm -rf $(HANDOFF_TIMING_BAD)
	@mkdir -p $(HANDOFF_TIMING_BAD)
	@$(call port_slack,carrier_canceller,func,slow,constraints/carrier_canceller.sdc,$(HANDOFF_TIMING_BAD)/project) \
		|| { tail -5 $(HANDOFF_TIMING_BAD)/project.log; exit 1; }
	@$(call move_delays,set_output_delay,-3,early_outputs)
	@$(call timing_bad,early_outputs,output delays 3 ps early, \
		output setup core_clk kindest +[23]\.[0-9] ps .*: FAIL$(comma) kinder$$,input setup core_clk, \
		[1-9][0-9]* port checks kinder .*$(comma) 0 more pessimistic)
	@$(call move_delays,set_input_delay,12,late_inputs)
	@$(call timing_bad,late_inputs,input delays 12 ps late, \
		input setup core_clk .* most pessimistic -1[12]\.[0-9] ps .*: FAIL$(comma) more pessimistic$$,output setup core_clk, \
		0 port checks kinder .*$(comma) [1-9][0-9]* more pessimistic)

# Supply grid currents of a level's sign-off against the LEF's limits, and the check seen to fail on a bad input
PARTITION_LEF = $(PARTITION_BUILD)/views/carrier_canceller.lef
EM_IR = $(BUILD)/$(LEVEL)/signoff/ir
EM_DEF = $(BUILD)/$(LEVEL)/final.def
EM_LEFS_carrier_canceller = $(call lefs,$(PARTITION_SRAMS))
EM_LEFS_echo_canceller = $(call lefs,$(TOP_SRAMS)) $(PARTITION_LEF)

em-check:
	@test -n "$(filter $(LEVEL),carrier_canceller echo_canceller)" || { echo "em-check: LEVEL is carrier_canceller or echo_canceller"; exit 1; }
	python3 scripts/check_em.py --ir $(EM_IR) --def $(EM_DEF) $(addprefix --lef ,$(EM_LEFS_$(LEVEL)))

em-check-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_em.py --ir tests/cases/em_bad/ir --def tests/cases/em_bad/final.def \
		$(addprefix --lef ,$(CELL_LEFS)) > $(BUILD)/em_bad.log 2>&1; then \
		cat $(BUILD)/em_bad.log; echo "em-check-bad: the check passed a rail over its limit"; exit 1; fi
	@grep -q "check_em: Metal1: FAIL: .*, 1 over" $(BUILD)/em_bad.log && ! grep -q "input: FAIL" $(BUILD)/em_bad.log \
		|| { cat $(BUILD)/em_bad.log; echo "em-check-bad: failed for another reason"; exit 1; }
	@echo "em-check-bad: the check rejects the Metal1 rail over its limit"

# Floorplan figures of the final DEFs, and the measure seen to fail on a bad input
MEASURE_PARTITION_DEF = $(PARTITION_BUILD)/final.def
MEASURE_NETLIST = $(PARTITION_SYNTH)/carrier_canceller.v
MEASURE_TOP_DEF = $(TOP_BUILD)/final.def
MEASURE_BAD = tests/cases/floorplan_measure_bad

floorplan-measure:
	python3 scripts/measure_floorplan.py --partition-def $(MEASURE_PARTITION_DEF) --netlist $(MEASURE_NETLIST) \
		--top-def $(MEASURE_TOP_DEF) --config $(PARTITION_CONFIG) $(addprefix --lef ,$(call lefs,$(TOP_SRAMS)) $(PARTITION_LEF))

floorplan-measure-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/measure_floorplan.py --partition-def $(MEASURE_BAD)/partition.def --netlist $(MEASURE_BAD)/synth.v \
		--top-def $(MEASURE_BAD)/top.def --config $(MEASURE_BAD)/config.mk $(addprefix --lef ,$(call lefs,$(TOP_SRAMS)) $(MEASURE_BAD)/carrier_canceller.lef) \
		> $(BUILD)/floorplan_measure_bad.log 2>&1; then \
		cat $(BUILD)/floorplan_measure_bad.log; echo "floorplan-measure-bad: the measure passed a channel too wide"; exit 1; fi
	@grep -q "channel u_partition0 u_partition1: FAIL" $(BUILD)/floorplan_measure_bad.log \
		&& [ $$(grep -c ": FAIL: " $(BUILD)/floorplan_measure_bad.log) -eq 1 ] \
		|| { cat $(BUILD)/floorplan_measure_bad.log; echo "floorplan-measure-bad: failed for another reason"; exit 1; }
	@echo "floorplan-measure-bad: the measure rejects the 60 um channel between u_partition0 and u_partition1"

# Register stages of the delay command in the top's netlist, and the count seen to fail on a bad input
DELAY_PATH_NETLIST = $(TOP_BUILD)/final.v

delay-path-check:
	python3 scripts/check_delay_path.py --netlist $(DELAY_PATH_NETLIST) \
		$(addprefix --lef ,$(call lefs,$(TOP_SRAMS)) $(PARTITION_LEF))

delay-path-check-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_delay_path.py --netlist tests/cases/delay_path_bad/final.v \
		$(addprefix --lef ,$(CELL_LEFS) tests/cases/delay_path_bad/carrier_canceller.lef) > $(BUILD)/delay_path_bad.log 2>&1; then \
		cat $(BUILD)/delay_path_bad.log; echo "delay-path-check-bad: the check passed a partition one stage late"; exit 1; fi
	@grep -q "u_partition3: FAIL: .*; delay_load 2$$" $(BUILD)/delay_path_bad.log && grep -q "same depth: FAIL" $(BUILD)/delay_path_bad.log \
		&& [ $$(grep -c ": FAIL: " $(BUILD)/delay_path_bad.log) -eq 2 ] \
		|| { cat $(BUILD)/delay_path_bad.log; echo "delay-path-check-bad: failed for another reason"; exit 1; }
	@echo "delay-path-check-bad: the check rejects u_partition3's delay_load two stages from the decision register"

# Worst setup and hold paths of each level, mode and corner, read from the sign-off's reports
SIGNOFF_BUILD ?= $(BUILD)
WORST_PATHS_BAD = $(BUILD)/worst-paths-bad
WORST_PATHS_REPORT = carrier_canceller/signoff/timing/func/slow_1p08V_125C/setup.rpt

worst-paths:
	@mkdir -p $(BUILD)
	python3 scripts/worst_paths.py $(SIGNOFF_BUILD) --out $(BUILD)/worst-paths.rst

# Power of the sign-off by unit and class, with clock gate duties and SRAM accesses
# The tables are committed beside the run records, so RUN names the run whose sign-off SIGNOFF_BUILD holds.
power-breakdown:
	@test -n "$(RUN)" || { echo "power-breakdown: give RUN, the run whose sign-off $(SIGNOFF_BUILD) holds"; exit 1; }
	python3 scripts/power_breakdown.py $(SIGNOFF_BUILD) --run $(RUN) --out runs/power-breakdown-$(RUN).rst

# Break copies of the partition's inputs: the flip-flop of most power left out of the power table, one activity line garbled
POWER_BAD = $(BUILD)/power-breakdown-bad
POWER_FILES = power/instances.tsv power/clocks.log power/power.tcl activity/activity.tcl layout/final.v report.json

power-breakdown-bad:
	@rm -rf $(POWER_BAD)
	@for case in total line; do \
		mkdir -p $(POWER_BAD)/$$case/carrier_canceller/signoff/power $(POWER_BAD)/$$case/carrier_canceller/signoff/activity \
			$(POWER_BAD)/$$case/carrier_canceller/signoff/layout; \
		for file in $(POWER_FILES); do \
			ln -s $(abspath $(SIGNOFF_BUILD))/carrier_canceller/signoff/$$file $(POWER_BAD)/$$case/carrier_canceller/signoff/$$file; done; done
	@rm $(POWER_BAD)/total/carrier_canceller/signoff/power/instances.tsv
	@awk -F '\t' 'NR == FNR { if ($$2 == "sg13g2_sdfrbpq_1" && $$6 > most) { most = $$6; name = $$1 }; next } $$1 != name' \
		$(SIGNOFF_BUILD)/carrier_canceller/signoff/power/instances.tsv $(SIGNOFF_BUILD)/carrier_canceller/signoff/power/instances.tsv \
		> $(POWER_BAD)/total/carrier_canceller/signoff/power/instances.tsv
	@rm $(POWER_BAD)/line/carrier_canceller/signoff/activity/activity.tcl
	@sed '100s/ {/ {{/' $(SIGNOFF_BUILD)/carrier_canceller/signoff/activity/activity.tcl \
		> $(POWER_BAD)/line/carrier_canceller/signoff/activity/activity.tcl
	@for case in total line; do \
		if python3 scripts/power_breakdown.py $(POWER_BAD)/$$case --run $$case --out $(POWER_BAD)/$$case.rst > $(POWER_BAD)/$$case.log 2>&1; then \
			cat $(POWER_BAD)/$$case.log; echo "power-breakdown-bad: the $$case case was read"; exit 1; fi; done
	@grep -q "power_breakdown: partition: instances add up to" $(POWER_BAD)/total.log \
		|| { cat $(POWER_BAD)/total.log; echo "power-breakdown-bad: the total case failed for another reason"; exit 1; }
	@grep -q "power_breakdown: .*activity.tcl:100: unread line" $(POWER_BAD)/line.log \
		|| { cat $(POWER_BAD)/line.log; echo "power-breakdown-bad: the line case failed for another reason"; exit 1; }
	@echo "power-breakdown-bad: the breakdown rejects a power table short of one flip-flop and an unread activity line"

# Break a copy of one report twice: an unreadable row, and a path without its setup time
worst-paths-bad:
	@rm -rf $(WORST_PATHS_BAD) && mkdir -p $(WORST_PATHS_BAD)/row/$(dir $(WORST_PATHS_REPORT)) $(WORST_PATHS_BAD)/setup/$(dir $(WORST_PATHS_REPORT))
	@for case in row setup; do cp $(SIGNOFF_BUILD)/carrier_canceller/signoff/report.json $(WORST_PATHS_BAD)/$$case/carrier_canceller/signoff/; done
	@sed '0,/^Path Type: max$$/s//Path Type: max\n                              0.1000    0.2000   clock skew credit/' \
		$(SIGNOFF_BUILD)/$(WORST_PATHS_REPORT) > $(WORST_PATHS_BAD)/row/$(WORST_PATHS_REPORT)
	@sed '0,/library setup time/{//d}' $(SIGNOFF_BUILD)/$(WORST_PATHS_REPORT) > $(WORST_PATHS_BAD)/setup/$(WORST_PATHS_REPORT)
	@for case in row setup; do \
		if python3 scripts/worst_paths.py $(WORST_PATHS_BAD)/$$case > $(WORST_PATHS_BAD)/$$case.log 2>&1; then \
			cat $(WORST_PATHS_BAD)/$$case.log; echo "worst-paths-bad: the $$case case was read"; exit 1; fi; done
	@grep -q "FAIL .*cannot read '.*clock skew credit'" $(WORST_PATHS_BAD)/row.log \
		|| { cat $(WORST_PATHS_BAD)/row.log; echo "worst-paths-bad: the row case failed for another reason"; exit 1; }
	@grep -q "FAIL .*the rows reach .*, not the required time" $(WORST_PATHS_BAD)/setup.log \
		|| { cat $(WORST_PATHS_BAD)/setup.log; echo "worst-paths-bad: the setup case failed for another reason"; exit 1; }
	@echo "worst-paths-bad: the reader rejects an unknown row and a path whose rows miss its required time"

# Every level from committed files to GDS, the whole sign-off of each and the project's own checks
# The grid current, floorplan and delay stage checks read what the sign-off runs leave, so they run after them.
# SIGNOFF_OPTIONS passes options to both runs, such as --record.
SIGNOFF_OPTIONS ?=

signoff: carrier_canceller-views echo_canceller-flat-timing handoff
	$(MAKE) --no-print-directory scan-shift-check control-x-check
	signoff run signoff/carrier_canceller.toml -j $(THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/carrier_canceller/signoff
	signoff run signoff/echo_canceller.toml -j $(THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/echo_canceller/signoff
	$(MAKE) --no-print-directory em-check LEVEL=carrier_canceller
	$(MAKE) --no-print-directory em-check LEVEL=echo_canceller
	$(MAKE) --no-print-directory floorplan-measure delay-path-check

# Release run: the same build and checks with the sign-off's release bars at both levels
# A release allows no open item and compares its figures with the committed run record, which a run with --record
# writes beforehand.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_OPTIONS=--release

# A level's DRC with the kit's whole deck, its extra rules included, on the built layout
# The sign-off's own configurations leave the extra rules out of every run, because they take close to an hour at
# each level. This runs the drc check of a copy of the configuration with them on, in its own output folder, and
# can run beside the sign-off. The top's copy reads the partition's sign-off report, like the top's own run.
WHOLE_DECK = $(BUILD)/$*/whole_deck

carrier_canceller-drc-whole-deck echo_canceller-drc-whole-deck: %-drc-whole-deck:
	@mkdir -p $(WHOLE_DECK)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml > $(WHOLE_DECK)/$*.toml
	@grep -q '^extra_rules = true$$' $(WHOLE_DECK)/$*.toml || \
		{ echo "$*-drc-whole-deck: the copy does not turn the extra rules on"; exit 1; }
	start=$$(date +%s); signoff run $(WHOLE_DECK)/$*.toml --only drc -j $(THREADS) --out $(WHOLE_DECK)/signoff; \
		status=$$?; echo "$*-drc-whole-deck: $$(($$(date +%s) - start)) s"; exit $$status

# Landing checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(PARTITION_BUILD) $(TOP_SYNTH) $(TOP_BUILD)/blackbox.key $(TOP_BUILD)/blackbox.log

# Partition layout after placement, whose rules use the variables above
include tools/partition_layout.mk

# Scan shift and four-state simulations of the assembled netlist
include tools/simulation_checks.mk

# Estimator beside release 1.2's
include tests/estimator/estimator_lockstep.mk

# Register bridge against skewed reset clears, and release 1.4's bridge beside it
include tests/bridge/bridge_reset_skew.mk

# Metal-only trial on the top's routed database
include tools/metal_eco.mk

# Sign-off of the metal-only trial, on a copy of the top's configuration in the trial's folder
# The trial names a net and spare cells of release 1.4's routed top. Later layouts of the top name them otherwise,
# so both trial targets run at commit a931a4a, the last whose top builds release 1.4's layout. CI runs neither.
# The copy reads the trial's DEF and GDS, and its frozen section holds it to the release's routed DEF: the same ports,
# pin shapes, outline and base layers, with every cell where it was. The frozen check's layers are those that must
# not change, so the list holds every layer from Via3 up, above the wires of the nets that the trial touches. drc
# runs the kit's main deck alone, as in the top's own configuration.
METAL_ECO_CHECKS = frozen,equiv,rtl,structure,drc,lvs,antenna,slack
METAL_ECO_CONFIG = $(METAL_ECO_BUILD)/echo_canceller.toml
define metal_eco_frozen

# Layout kept from the release
[frozen]
start = "$(TOP_BUILD)/final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the trial puts two spare inverters of group 8 in series on one net of the routed release, changing connections and the touched nets' wires alone"
endef

.PHONY: echo_canceller-metal-eco-signoff

echo_canceller-metal-eco-signoff: echo_canceller-metal-eco-trial
	$(file >$(METAL_ECO_CONFIG).frozen,$(metal_eco_frozen))
	sed -e 's|^def = "$(TOP_BUILD)/final.def"$$|def = "$(METAL_ECO_BUILD)/final.def"|' \
	    -e 's|^gds = "$(TOP_BUILD)/final.gds"$$|gds = "$(METAL_ECO_BUILD)/final.gds"|' \
	    signoff/echo_canceller.toml | cat - $(METAL_ECO_CONFIG).frozen > $(METAL_ECO_CONFIG)
	@grep -q '^def = "$(METAL_ECO_BUILD)/final.def"$$' $(METAL_ECO_CONFIG) \
	    && grep -q '^gds = "$(METAL_ECO_BUILD)/final.gds"$$' $(METAL_ECO_CONFIG) && grep -q '^\[frozen\]$$' $(METAL_ECO_CONFIG) \
	    || { echo "echo_canceller-metal-eco-signoff: the copy does not read the trial's layout"; exit 1; }
	start=$$(date +%s); signoff run $(METAL_ECO_CONFIG) --only $(METAL_ECO_CHECKS) -j $(THREADS) --out $(METAL_ECO_BUILD)/signoff; \
	    status=$$?; echo "echo_canceller-metal-eco-signoff: $$(($$(date +%s) - start)) s"; exit $$status
