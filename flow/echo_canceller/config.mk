# Echo canceller top level

# Design
export DESIGN_NAME = echo_canceller
export DESIGN_NICKNAME = echo_canceller
export PLATFORM = ihp-sg13g2
export PROJECT_ROOT ?= $(abspath $(DESIGN_DIR)/../..)
export TOP_BUILD ?= $(PROJECT_ROOT)/build/echo_canceller

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/echo_canceller_synthesized.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/echo_canceller.sdc

# Spare cells
# add_spares.tcl adds the groups to the synthesized netlist that the sign-off compares with. The layout starts from
# the synthesized netlist without them, and after global placement place_spares.tcl adds the same groups: 8 in two
# rows of four along the band, the second row half a column's pitch east of the first, and one beside the registers
# of each SPARE_BESIDE entry, the estimator's search sequencer and delay tracker, the delay command to the northern
# and to the southern partitions, the register bridge and the ring node. The spare flip-flops stay plain and
# outside the chains, their clock pins tied low.
export SPARE_GRID = 4 2
export SPARE_STAGGER = 0.5
export SPARE_BESIDE = \
    u_estimator.u_sequencer. \
    u_estimator.u_tracker. \
    u_slot_timer.g_partition[0].,u_slot_timer.g_partition[1].,u_slot_timer.partition_delay_load[0],u_slot_timer.partition_delay_load[1] \
    u_slot_timer.g_partition[2].,u_slot_timer.g_partition[3].,u_slot_timer.partition_delay_load[2],u_slot_timer.partition_delay_load[3] \
    u_register_bridge. \
    u_ring_node.

# Partition abstract and estimator SRAMs
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/carrier_canceller/views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(PARTITION_VIEWS)/carrier_canceller.lef
export PARTITION_GDS ?= $(PROJECT_ROOT)/build/carrier_canceller/final.gds
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds $(PARTITION_GDS)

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

# Scan and core reset tree
# After global placement, place_spares.tcl places the spare groups, and scan.tcl then swaps every flip-flop but the
# spares and stitches the chains, the ring domain at the end of chain 3. reset_tree.tcl then builds the core reset
# root's buffer tree on the placed loads, ahead of the placement's repair, and keeps it through every later repair.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export SCAN_CHAINS = 4

# Last register of chain 3, which the sign-off's crossing entry for scan_out[3] names
# A data register of the bridge's request side, so no chain ends on a synchronizer's first stage.
export SCAN_CHAIN_END = u_register_bridge.hold_data[7]

# Clock tree of sg13g2_buf_2, within the library's fan-out limit of 8
# The tree builder balances the partitions' clock pins against the registers by the clock tree latency in their
# views. clock_drivers.tcl gives each partition's clock pin a feed and a driver of sg13g2_buf_16 first, which no
# sg13g2_buf_2 can stand in for. cts.tcl delays them by one buffer on the built tree, reads the constraints of both
# modes again, so that the port delays count from its mean arrival, and then repairs both.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_2
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_drivers.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export FUNCTIONAL_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/echo_canceller_shift.sdc

# Repair
# Hold aims 0.15 ns past the limit, as in the partition, for the SRAMs' data inputs after extraction.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# Slew and capacitance repair 20% and 50% inside the limits
# Sign-off extracts with the maximum RC, about 11% over the flow's, and detailed routes detour where the global
# routes did not. Without the margins the estimator SRAMs' read outputs came out at 75 fF against their 64 fF
# limit and a 650 um enable wire at 1.1 ns of slew. With a slew margin of 30%, a repair buffer's 200 um wire past
# the SRAM gap still reached 1.1 ns.
export CAP_MARGIN = 20
export SLEW_MARGIN = 50

# Routing
# pre_route.tcl sets the layers' routing reserve, and antennas.tcl puts a diode beside each partition input and each
# gate that a partition drives before global routing.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export ANTENNA_CELL = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/pre_route.tcl

# Fill: plain fill cells before detailed routing, since the decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/fill.tcl

# Repair on the extracted routed wires
# eco.tcl repairs slew, setup to ECO_SETUP_MARGIN and hold to ECO_HOLD_MARGIN after detailed routing, then routes
# the touched nets again.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/eco.tcl
export ECO_SETUP_MARGIN = 0.5
export ECO_HOLD_MARGIN = 0.15

# Reports
export SKIP_REPORT_METRICS = 1
