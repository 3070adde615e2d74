# Carrier canceller, functional mode

# Core clock
create_clock -name core_clk -period 8.47 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
# Hold test_mode at 0: it only selects the reset synchronizer's bypass, which the shift constraints time.
set_case_analysis 0 [get_ports test_mode]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk core_rst_n scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in[*] wide_* slot_start pilot_symbol[*] delay_* cfg_select cfg_write cfg_address[*] cfg_wdata[*]}]

# Loads
set_load 0.010 [all_outputs]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Partition port budgets
# Every port but the clock and the reset is registered next to its pin here and in the top, which drives and
# captures it from a register next to the same pin. The path between the two registers is then a clock-to-output,
# a port buffer and a few microns of wire on one side, and the same wire and a setup on the other, about 1 ns in
# all. Both sides are built alike, so each gets half of what the uncertainty leaves: (8.47 - 0.25) / 2 = 4.11 ns.
# The remaining margin covers the skew between the two levels' trees and the band's buffers, and the same set of
# delays holds for all four placed instances. The minimum is 0, as if the other side's register stood at the pin.
# The test ports take the same budget: the chain ends are flip-flops, and scan_en only reaches scan enables.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {scan_en scan_in[*] wide_* slot_start pilot_symbol[*] delay_* cfg_select cfg_write cfg_address[*] cfg_wdata[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4.11 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.11 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Core reset
# Bound core_rst_n to one clock period into its synchronizer and leave its hold out: it asserts at any time and
# releases through two flops.
set_max_delay 8.47 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
