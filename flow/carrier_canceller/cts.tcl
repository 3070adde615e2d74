# Timing repair after the clock tree

# Buffer test_mode at its pin, and keep the buffer through repair
# The flow's port buffering skips inputs under case analysis, and every port needs a buffer of its own.
set test_buffer [insert_buffer -net [get_nets -of_objects [get_ports test_mode]] -buffer_cell sg13g2_buf_2 \
    -buffer_name test_mode_buffer]
set_dont_touch $test_buffer

# Read the constraints again on the built tree
# The port delays then count from the registers' mean clock arrival, as sign-off reads them. The flow has
# unset SDC_FILE by now, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repaired cells
detailed_placement
check_placement -verbose
