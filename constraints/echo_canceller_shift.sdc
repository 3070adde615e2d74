# Echo canceller, scan shift mode

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
# The tester runs both clocks in phase, so chain 3 crosses into the ring domain as a timed path.
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift mode
# Hold scan_en at 1 so that every flip-flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1 so that each reset root follows its pin past its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk framer_slot}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n conv_data[*] conv_valid scan_in[*] scan_en
    test_mode ring_rst_n ring_node_id[*] ring_in_data[*] ring_in_frame}]

# Loads
set_load 0.030 [get_ports {framer_data[*] framer_index[*] framer_valid}]
set_load 0.020 [get_ports {scan_out[*] ring_out_data[*] ring_out_frame}]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Port budgets, half of what the uncertainty leaves of the tester's period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports {conv_data[*] conv_valid framer_slot scan_in[*]}]
set core_outputs [get_ports {framer_data[*] framer_index[*] framer_valid scan_out[*]}]
set ring_inputs [get_ports {ring_node_id[*] ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$core -max 19.875 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 19.875 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max 19.875 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 19.875 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Resets
# Bound each reset to one tester period into its reset root and leave out its hold: the tester holds it
# inactive while it shifts, and the bypass takes it to every flip-flop of its domain.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
