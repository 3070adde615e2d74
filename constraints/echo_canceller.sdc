# Echo canceller, functional mode

# Core clock
create_clock -name core_clk -period 8.47 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
# Hold test_mode at 0: it only selects the reset synchronizers' bypass, which the shift constraints time.
set_case_analysis 0 [get_ports test_mode]

# Drivers
# Clocks come from the chip's clock sources, and framer_slot from a repeater at the end of the framer's long
# route, each at the strongest drive that the sign-off allows. The converter block and the ring's neighbour
# drive from registers close by, as do the chip's test and reset controls.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk framer_slot}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n conv_data[*] conv_valid scan_in[*] scan_en
    test_mode ring_rst_n ring_node_id[*] ring_in_data[*] ring_in_frame}]

# Loads
# The framer's outputs see the first repeater of their long route and its wire, the others a neighbour's
# register or repeater close by.
set_load 0.030 [get_ports {framer_data[*] framer_index[*] framer_valid}]
set_load 0.020 [get_ports {scan_out[*] ring_out_data[*] ring_out_frame}]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Converter interface
set_input_delay {*}$core -max 3.80 [get_ports {conv_data[*] conv_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {conv_data[*] conv_valid}]

# Framer interface
set_input_delay {*}$core -max 5.50 [get_ports framer_slot]
set_input_delay {*}$core -min 0.0 [get_ports framer_slot]
set_output_delay {*}$core -max 5.50 [get_ports {framer_data[*] framer_index[*] framer_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {framer_data[*] framer_index[*] framer_valid}]

# Scan ports
# Chains shift at the functional clock here, with half of what the uncertainty leaves outside. This is stricter
# than the shift mode, which runs at 40 ns, and it binds the top's setup slack at scan_en into the ring-domain
# scan cells (+0.384 ns in release 1.3). It is kept because the target is met with it.
set_input_delay {*}$core -max 4.11 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max 4.11 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Ring interface
set_input_delay {*}$ring -max 20.0 [get_ports {ring_node_id[*] ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_node_id[*] ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Clock crossings
# Bound every path between the asynchronous clocks to the core clock's period, so that a held word settles
# before the toggle that qualifies it is synchronized, and leave out their hold checks.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets
# Bound each asynchronous reset to one core clock period into the synchronizers of both domains and leave out
# its hold: it asserts at any time and releases through two flops of each domain.
set_max_delay 8.47 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
