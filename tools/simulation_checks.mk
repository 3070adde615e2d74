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

.PHONY: scan-shift-check scan-shift-check-bad control-x-check

scan-shift-check:
	@mkdir -p $(SIMULATION_BUILD)
	python3 scripts/scan_shift_sim.py $(simulation_inputs) --bench tests/scan/scan_shift_tb.sv \
		--file-list $(SIMULATION_BUILD)/scan_shift.f --trace $(SIMULATION_BUILD)/scan_shift.trace \
		--log $(SIMULATION_BUILD)/scan_shift.log $(foreach name,$(SIMULATION_UNSCANNED),--unscanned '$(name)') \
		--simulate '$(call simulate_netlist,$(SIMULATION_BUILD)/scan_shift.f,scan_shift_tb)'

# Scan flush seen to fail on a copy of the partition's netlist with one spare flip-flop renamed out of the spare_
# prefix: every chain still flushes, and each partition's count names the plain flip-flop
SCAN_SHIFT_BAD = $(SIMULATION_BUILD)/scan_shift_bad

scan-shift-check-bad:
	@mkdir -p $(SCAN_SHIFT_BAD)
	@sed 's/\bspare_g07_dfrbpq_0\b/\\u_core.stray_flop /' $(SIMULATION_PARTITION_NETLIST) > $(SCAN_SHIFT_BAD)/partition.v
	@if python3 scripts/scan_shift_sim.py --top-netlist $(SIMULATION_TOP_NETLIST) --partition-netlist $(SCAN_SHIFT_BAD)/partition.v \
		--models $(SIMULATION_MODELS) --bench tests/scan/scan_shift_tb.sv \
		--file-list $(SCAN_SHIFT_BAD)/scan_shift.f --trace $(SCAN_SHIFT_BAD)/scan_shift.trace \
		--log $(SCAN_SHIFT_BAD)/scan_shift.log $(foreach name,$(SIMULATION_UNSCANNED),--unscanned '$(name)') \
		--simulate '$(call simulate_netlist,$(SCAN_SHIFT_BAD)/scan_shift.f,scan_shift_tb)' > $(SCAN_SHIFT_BAD)/check.log 2>&1; then \
		cat $(SCAN_SHIFT_BAD)/check.log; echo "scan-shift-check-bad: the check passed a plain flip-flop outside the chains"; exit 1; fi
	@grep -q "^u_partition0 chains: 5686 cycles for 5686 scan flip-flops and 1 plain ones, FAIL" $(SCAN_SHIFT_BAD)/check.log \
		&& grep -q "^scan_shift_sim: 14 spare flip-flops (spare_\*) in the top and 27 in the partition" $(SCAN_SHIFT_BAD)/check.log \
		&& grep -q "^21 passed, 4 failed" $(SCAN_SHIFT_BAD)/check.log \
		|| { cat $(SCAN_SHIFT_BAD)/check.log; echo "scan-shift-check-bad: failed for another reason"; exit 1; }
	@echo "scan-shift-check-bad: the flush check rejects a plain flip-flop whose name does not begin with spare_"

control-x-check:
	@mkdir -p $(SIMULATION_BUILD)
	python3 scripts/control_x_sim.py $(simulation_inputs) --bench tests/scan/control_x_tb.sv \
		--file-list $(SIMULATION_BUILD)/control_x.f --trace $(SIMULATION_BUILD)/control_x.trace \
		--log $(SIMULATION_BUILD)/control_x.log \
		--simulate '$(call simulate_netlist,$(SIMULATION_BUILD)/control_x.f,control_x_tb)'
