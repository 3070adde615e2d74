# Timing repair after the clock tree

# Buffer test_mode at its pin, and keep the buffer through repair
# The flow's port buffering skips inputs under case analysis, and every port needs a buffer of its own.
set test_buffer [insert_buffer -net [get_nets -of_objects [get_ports test_mode]] -buffer_cell sg13g2_buf_4 \
    -buffer_name test_mode_buffer -net_name test_mode_buffered]
set_dont_touch $test_buffer

# Read the constraints of both modes on the built tree
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# Repair setup and hold at both corners of both modes
repair_timing_helper
foreach scene [get_scenes] {
    puts "cts.tcl: [$scene name] after repair"
    report_checks -path_delay min -scenes [$scene name] -format end -group_path_count 1 -digits 3
}

# Legalize the repaired cells
detailed_placement
check_placement -verbose
