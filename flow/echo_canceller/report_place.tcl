# Placed top: timing, congestion and DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set summary $::env(REPORTS_DIR)/3_place_summary.txt
set paths $::env(REPORTS_DIR)/3_place_paths.txt

# Write the placed DEF
write_def $::env(RESULTS_DIR)/3_place.def

# Time the placement
estimate_parasitics -placement
puts "report_place.tcl: setup at the slow corner, hold at the fast corner, wires estimated from the placement"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 >> $summary
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3 >> $summary
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3 > $paths

# Time the interfaces
foreach {label from to} {
    converter {conv_*} {}
    framer_input {framer_slot} {}
    framer_output {} {framer_*}
    partition_inputs {} {u_partition*/*}
    partition_outputs {u_partition*/*} {}
} {
    set options {}
    foreach {option pattern} [list -from $from -to $to] {
        if {$pattern ne ""} {
            lappend options $option [expr {[string match */* $pattern] ? [get_pins $pattern] : [get_ports $pattern]}]
        }
    }
    puts "report_place.tcl: $label"
    report_checks -path_delay max -scenes slow {*}$options -format end -group_path_count 3 -digits 3
    report_checks -path_delay max -scenes slow {*}$options -fields {fanout capacitance} -digits 3 >> $paths
}

# Estimate congestion by trial routing
puts "report_place.tcl: trial global route for congestion"
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
puts "report_place.tcl: wrote $summary and $paths"
