# Simulation checks of the routed netlists

# Tools, threads and folders
POPPY ?= poppy
BUILD ?= build
SIMULATION_THREADS ?= 3
SIMULATION_BUILD = $(BUILD)/simulation_checks

# Netlists and models
SIMULATION_TOP_NETLIST ?= $(BUILD)/echo_canceller/final.v
SIMULATION_PARTITION_NETLIST ?= $(BUILD)/carrier_canceller/final.v
# Plain flip-flops of the top that stay outside the chains by design
SIMULATION_UNSCANNED ?=
SIMULATION_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIMULATION_MODELS = $(SIMULATION_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIMULATION_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIMULATION_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SIMULATION_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SIMULATION_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four-state run of a netlist from X
# The cell models run without their specify blocks, so every cell has zero delay. FUNCTIONAL selects the
# behavioral model of the SRAMs.
# $(call simulate_netlist,FILE_LIST,TOP)
simulate_netlist = $(POPPY) sim -f $(1) --top $(2) -DFUNCTIONAL -nospecify \
	--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)

# Inputs that both checks share
simulation_inputs = --top-netlist $(SIMULATION_TOP_NETLIST) --partition-netlist $(SIMULATION_PARTITION_NETLIST) \
	--models $(SIMULATION_MODELS)

.PHONY: scan-shift-check control-x-check

scan-shift-check:
	@mkdir -p $(SIMULATION_BUILD)
	python3 scripts/scan_shift_sim.py $(simulation_inputs) --bench tests/scan/scan_shift_tb.sv \
		--file-list $(SIMULATION_BUILD)/scan_shift.f --trace $(SIMULATION_BUILD)/scan_shift.trace \
		--log $(SIMULATION_BUILD)/scan_shift.log $(foreach name,$(SIMULATION_UNSCANNED),--unscanned '$(name)') \
		--simulate '$(call simulate_netlist,$(SIMULATION_BUILD)/scan_shift.f,scan_shift_tb)'

control-x-check:
	@mkdir -p $(SIMULATION_BUILD)
	python3 scripts/control_x_sim.py $(simulation_inputs) --bench tests/scan/control_x_tb.sv \
		--file-list $(SIMULATION_BUILD)/control_x.f --trace $(SIMULATION_BUILD)/control_x.trace \
		--log $(SIMULATION_BUILD)/control_x.log \
		--simulate '$(call simulate_netlist,$(SIMULATION_BUILD)/control_x.f,control_x_tb)'
