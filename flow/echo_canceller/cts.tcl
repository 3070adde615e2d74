# Timing repair after the clock tree

# Buffer test_mode at its pin, and keep the buffer through repair
# The flow's port buffering skips inputs under case analysis, and every port needs a buffer of its own.
set test_buffer [insert_buffer -net [get_nets -of_objects [get_ports test_mode]] -buffer_cell sg13g2_buf_4 \
    -buffer_name test_mode_buffer -net_name test_mode_buffered]
set_dont_touch $test_buffer

# Delay each partition's clock pin by one sg13g2_buf_2 behind its feed
# The tree is balanced on wires estimated at the clock wire's resistance, four times that of the upper layers where
# the feeds' long wires are routed. After extraction the partitions' pins came 0.2 ns early against the
# registers, at the cost of scan_en's ends at the partitions, and the buffer, about 0.14 ns at the slow corner,
# centres the partitions' registers on the top's mean arrival.
set block [ord::get_db_block]
foreach index {0 1 2 3} {
    set driver [get_cells partition${index}_clock_driver*]
    set driver_inst [$block findInst [get_full_name $driver]]
    unset_dont_touch $driver
    set delay [insert_buffer -load_pins [get_pins -of_objects $driver -filter "direction == input"] \
        -buffer_cell sg13g2_buf_2 -location [lmap value [$driver_inst getLocation] {expr {double($value) / \
        [$block getDbUnitsPerMicron]}}] -buffer_name partition${index}_clock_delay -net_name partition${index}_clock_delayed]
    [$driver_inst getGroup] addInst [$block findInst [get_full_name $delay]]
    set_dont_touch [list $driver $delay]
}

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
