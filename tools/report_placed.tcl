# Placed timing and congestion

# Read the placed layout at the slow corner
foreach name {REPORT_ODB REPORT_SDC REPORT_LIBRARIES REPORT_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "report_placed.tcl: $name is not set" }
}
foreach library $::env(REPORT_LIBRARIES) { read_liberty $library }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
puts "report_placed.tcl: [file tail $::env(REPORT_ODB)] at the slow corner, wires estimated from the placement"

# Write the layout as DEF and the placed netlist for other tools
write_def $::env(REPORT_DEF)
if {[info exists ::env(REPORT_VERILOG)] && $::env(REPORT_VERILOG) ne ""} {
    write_verilog $::env(REPORT_VERILOG)
}

# Report the design and its cells
report_design_area
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts $master
}
set scan 0
set gates 0
set buffers 0
dict for {master count} $counts {
    if {[string match sg13g2_sdf* $master]} { incr scan $count }
    if {[string match sg13g2_slgcp* $master]} { incr gates $count }
    if {[string match sg13g2_buf_* $master]} { incr buffers $count }
}
puts "report_placed.tcl: [llength [$block getInsts]] instances, $scan scan flip-flops, $gates clock gates, $buffers buffers"

# Report setup and hold, the worst ends of each group first
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -format end -group_path_count 10 -digits 3
report_checks -path_delay min -format end -group_path_count 10 -digits 3
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -path_group core_clk -group_path_count 1 -digits 3
report_failing_paths -format tsv -max_count 20

# Report electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Estimate the congestion of global routing
set clean [check_routability -report_file [file rootname $::env(REPORT_DEF)]_congestion.rpt]
puts "report_placed.tcl: check_routability says [expr {$clean ? "it routes clean" : "it is congested"}]"

# Stop on the placed design's faults
set ::env(CHECK_SDC) $::env(REPORT_SDC)
source flow/check_placed.tcl
