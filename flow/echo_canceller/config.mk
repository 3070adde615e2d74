# Echo canceller top level

# Design
export DESIGN_NAME = echo_canceller
export DESIGN_NICKNAME = echo_canceller
export PLATFORM = ihp-sg13g2
export PROJECT_ROOT ?= $(abspath $(DESIGN_DIR)/../..)
export TOP_BUILD ?= $(PROJECT_ROOT)/build/echo_canceller

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/echo_canceller.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/echo_canceller.sdc

# Partition abstract and estimator SRAMs
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/carrier_canceller/flow/results/ihp-sg13g2/carrier_canceller/base
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(PARTITION_VIEWS)/carrier_canceller.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(PARTITION_VIEWS)/carrier_canceller_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(PARTITION_VIEWS)/carrier_canceller_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells kept from the layout
# The platform adds its own list after this one.
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
# floorplan.tcl sizes the die from the partition abstract and the band's cells.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export CORE_MARGIN = 10.0
export CHANNEL_WIDTH = 40.0
export BAND_UTILIZATION = 0.45
export SRAM_GAP = 80.0
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl

# Macros
# They are placed right after the floorplan, ahead of the pins, which follow the channels.
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10

# Power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Reports
export SKIP_REPORT_METRICS = 1
