# Carrier canceller partition

# Design
export DESIGN_NAME = carrier_canceller
export DESIGN_NICKNAME = carrier_canceller
export PLATFORM = ihp-sg13g2
export PROJECT_ROOT ?= $(abspath $(DESIGN_DIR)/../..)
export PARTITION_BUILD_DIR ?= $(PROJECT_ROOT)/build/carrier_canceller

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(PARTITION_BUILD_DIR)/synth/carrier_canceller_synthesized.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/carrier_canceller.sdc

# Spare cells
# add_spares.tcl adds the groups to the synthesized netlist that the sign-off compares with. The layout starts from
# the synthesized netlist without them, and after global placement place_spares.tcl adds the same groups: 20 on a
# grid of 5 columns by 4 rows over the core below the SRAMs' keep-out and one beside the registers of each
# SPARE_BESIDE entry, the canceller's slot schedule, delay command, delay shift and update control, then the
# configuration registers. The spare flip-flops stay plain and outside the chains, their clock pins tied low.
export SPARE_GRID = 5 4
export SPARE_BESIDE = \
    u_core.cycle,u_core.slot_count,u_core.out_valid,u_core.product_,u_core.multiplicand_,u_core.multiplier_,u_core.addend_,u_core.square_,u_core.window_advance \
    u_core.delay,u_core.pending_value,u_core.clear_pending,u_core.clear_active \
    u_core.offset,u_core.drop_,u_core.sample_load,u_core.power_slide \
    u_core.tap_write_,u_core.step_shift,u_core.error_imaginary,u_core.window_adapt,u_core.window_cancel,u_core.window_pilot,u_core.sample_adapt,u_core.sample_cancel,u_core.sample_pilot,u_core.power_running \
    u_registers.phase_increment \
    u_registers.phase_byte \
    u_registers.read_data \
    u_registers.mu_shift,u_registers.epsilon,u_registers.pilot_,u_registers.adapt_enable,u_registers.cancel_enable,u_registers.clear_taps,u_registers.delay_clamped_status

# SRAM views from the kit, which the platform folder lacks
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)

# Corners, each with the SRAMs' view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# Floorplan: outline fixed at RTL freeze
# The core was sized from the frozen netlist at 52% of its cells and SRAMs, square, with 4 um margins, and then
# fixed, so that the top's floorplan and the partition's views stay the same.
# floorplan.tcl runs in place of the platform's tracks, right after the core is made, and places the SRAMs.
export DIE_AREA = 0 0 1189.670 1189.670
export CORE_AREA = 4.320 7.560 1185.600 1183.140
export MAKE_TRACKS = $(DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl

# Scan: flip-flops other than the spares swapped after the floorplan, chains stitched after global placement
# global_place.tcl places the spare groups, stitches the chains and then removes the cells that placement's repair
# left without a load.
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export SCAN_CHAINS = 4

# Power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree, within the library's fan-out limit of 8
# The flow's own repair after the tree would time the ports from the clock's source. cts.tcl reads the
# constraints again once the tree stands, so that the port delays count from its mean arrival, and repairs.
export CTS_CLUSTER_SIZE = 8

# Clock buffers of the smallest size that meets the clock slew
# Buffers of sizes 8 and 16 took 70% of the tree's power. A tree of sg13g2_buf_2 alone drew 3.0 mW
# against 4.7 mW, with a clock-pin slew of 88 ps at the typical corner.
export CTS_BUF_LIST = sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export FUNCTIONAL_SDC = $(SDC_FILE)

# Repair
# Hold aims 0.15 ns past the limit, because extraction after routing took 40 to 70 ps from the global routes'
# figure at the SRAMs' data inputs. A margin of 0.2 ns cost 3,000 delay cells at the tree instead of 460.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# Routing: signals up to Metal5, the grid above them
# An empty FASTROUTE_TCL makes the flow take ROUTING_LAYER_ADJUSTMENT in place of the platform's 0.05.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL =
export ROUTING_LAYER_ADJUSTMENT = 0.3

# Fill: plain fill cells before detailed routing, since the decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/fill.tcl

# Reports
export SKIP_REPORT_METRICS = 1
