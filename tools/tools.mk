# Tool command lines

# Tools and threads
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 8

# Synthesis of a top
# $(call synthesize,TOP,SDC,OUT,PARAMETERS,BLACK_BOXES,LIBRARIES,LEFS,FILES)
synthesize = $(GATESYN) tools/synthesize.tcl -top $(1) -sdc $(2) -out $(3) -threads $(THREADS) \
	$(foreach value,$(4),-parameter $(value)) $(foreach module,$(5),-blackbox $(module)) \
	$(foreach file,$(6),-lib $(file)) $(foreach file,$(7),-lef $(file)) $(8)

# Versions, which the stages' keys hold
SYNTHESIS_VERSION := $(shell $(GATESYN) --version)
LAYOUT_VERSION := $(shell $(LAYPNR) --version)

# Layout flow of the stock scripts on the layout tool
# The caller puts the inputs of the first stage in place; -o keeps the flow from building them again by
# their dates.
# $(call layout_flow,CONFIG,WORK,KEPT_FILES,TARGETS)
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	WORK_HOME=$(abspath $(2)) OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) \
	$(foreach file,$(3),-o $(file)) $(4)

# Placed timing, congestion and DEF of a layout
# $(call report_placed,ODB,SDC,LIBRARIES,DEF,REPORT,NETLIST)
report_placed = REPORT_ODB=$(strip $(1)) REPORT_SDC=$(strip $(2)) REPORT_LIBRARIES="$(strip $(3))" \
	REPORT_DEF=$(strip $(4)) REPORT_VERILOG=$(strip $(6)) $(LAYPNR) -threads $(THREADS) -no_init -exit -log $(strip $(5)) tools/report_placed.tcl

# Equivalence of a netlist and its reference
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder of
# the synthesis output's parent, with the inputs one folder below.
# Registers that reset to 1 store the complement, as the library's flip-flops have a clear pin alone, and the
# pulse guard finds no partner for them; the guard is off, so glitches on clocks and resets go unseen.
# $(call equivalence,SYNTH_DIR,TOP,NETLIST,LIBRARIES,CLOCKS)
define equivalence_job
input_paths:
  - ['$(notdir $(1))/reference.v', '$(notdir $(1))/reference.v.boxes']
  - ['$(notdir $(1))/$(3)', '$(notdir $(1))/reference.v.boxes']
verilog_design1_top: '$(2)'
verilog_design2_top: '$(2)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach file,$(4),'$(file)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(5),'$(clock)'))]
hints: ['$(notdir $(1))/stages']
control_rule: off
budget_wall_s: 3600
endef
empty :=
space := $(empty) $(empty)
comma := ,
equivalence = $(file >$(1)/equivalence.yaml,$(call equivalence_job,$(1),$(2),$(3),$(4),$(5))) \
	cd $(realpath $(1)/..) && $(EQCHECK) --config $(notdir $(1))/equivalence.yaml

# Equivalence of a placed netlist with scan cells and its reference without the chain outputs
# The chains' outputs are taken off the reference and off a copy of the netlist, and the shift enable is held
# at 0, so that the scan cells are compared in functional mode.
# $(call equivalence_placed,SYNTH_DIR,TOP,NETLIST,LIBRARIES,CLOCKS,FILES,REMOVED_PORTS)
define equivalence_placed_job
input_paths:
  - ['$(notdir $(1))/reference_placed.v', '$(notdir $(1))/reference_placed.v.boxes']
  - ['$(notdir $(1))/$(3)', '$(notdir $(1))/reference_placed.v.boxes']
verilog_design1_top: '$(2)'
verilog_design2_top: '$(2)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach file,$(4),'$(file)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(5),'$(clock)'))]
constants: {scan_en: 0}
hints: ['$(notdir $(1))/stages']
control_rule: off
budget_wall_s: 3600
endef
equivalence_placed = $(GATESYN) ref --top $(2) $(foreach file,$(4),--lib $(file)) \
	$(foreach port,$(7),--remove-port $(port)) -o $(1)/reference_placed.v $(6) && \
	$(file >$(1)/equivalence_placed.yaml,$(call equivalence_placed_job,$(1),$(2),$(3),$(4),$(5))) \
	cd $(realpath $(1)/..) && $(EQCHECK) --config $(notdir $(1))/equivalence_placed.yaml

# Simulation of a bench with one set of plusargs
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4)

# Simulation of a bench on one thread, for checks that run several seeds at once
# The caller appends the plusargs. FUNCTIONAL selects the behavioral model of the SRAMs.
# $(call simulate_one_thread,FILE_LIST,TOP)
simulate_one_thread = $(POPPY) sim -f $(1) --top $(2) -DFUNCTIONAL --threads 1 --build-threads 1

# Macro of a bench, defined on the simulator's command line
# $(call simulator_define,NAME)
simulator_define = -D$(1)

# Log line of a failed assertion, as a grep pattern
# $(call assertion_failure,FILE,LINE)
assertion_failure = $(1):$(2): \[ProcAssertFail\]

# Abstract of a placed partition, one corner a session
# $(call write_abstract,CORNER,ODB,SDC,LIBRARIES,DIR,LOG)
write_abstract = ABSTRACT_CORNER=$(1) ABSTRACT_ODB=$(abspath $(2)) ABSTRACT_SDC=$(abspath $(3)) \
	ABSTRACT_LIBRARIES="$(4)" ABSTRACT_DIR=$(abspath $(5)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(THREADS) -no_init -exit -log $(6) flow/carrier_canceller/abstract.tcl

# Summary lines of the tools' logs that the build prints
SYNTHESIS_SUMMARY = FLOW-040|PROOF-001|^cells|^registers|^area
PLACEMENT_SUMMARY = GPL-0047
ROUTABILITY_SUMMARY = GRT-9041
