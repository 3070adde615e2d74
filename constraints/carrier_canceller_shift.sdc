# Carrier canceller, scan shift mode

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift mode
# Hold scan_en at 1 so that every flip-flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1 so that the reset root follows core_rst_n past its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk core_rst_n scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in[*] wide_* slot_start pilot_symbol[*] delay_* cfg_select cfg_write cfg_address[*] cfg_wdata[*]}]

# Loads
set_load 0.010 [all_outputs]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Partition port budgets
# The top drives and captures every port from a register next to the pin, as in the functional mode, so each
# side gets half of what the uncertainty leaves of the tester's period: (40.0 - 0.25) / 2 = 19.875 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {scan_in[*] wide_* slot_start pilot_symbol[*] delay_* cfg_select cfg_write cfg_address[*] cfg_wdata[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 19.875 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 19.875 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Core reset
# Bound core_rst_n to one tester period into the reset root and leave its hold out: the tester holds it
# inactive while it shifts, and the bypass takes it to every flip-flop.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
