# Clock tree and timing of one corner

# Read the layout with the libraries of one corner
# One corner a session, so that each figure is that corner's alone.
foreach name {CORNER_NAME CORNER_LIBRARIES CORNER_ODB CORNER_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "report_corner.tcl: $name is not set" }
}
set corner $::env(CORNER_NAME)
foreach library $::env(CORNER_LIBRARIES) { read_liberty $library }
read_db $::env(CORNER_ODB)
set ::clock_tree_built 1
read_sdc $::env(CORNER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take extracted wires where a SPEF is given, else estimate them from the global routes or the placement
if {[info exists ::env(CORNER_SPEF)] && $::env(CORNER_SPEF) ne ""} {
    read_spef $::env(CORNER_SPEF)
    set wires "extracted wires"
} elseif {[info exists ::env(CORNER_WIRES)] && $::env(CORNER_WIRES) eq "global_routing"} {
    estimate_parasitics -global_routing
    set wires "wires estimated from the global routes"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}
puts "report_corner.tcl: [file tail $::env(CORNER_ODB)] at the $corner corner, $wires"

# Sort the clock pins into flip-flops, SRAMs and clock gates
# Only the clocked registers count. The spare flip-flops' clock pins are tied low, and the timer gives them no
# arrival.
set block [ord::get_db_block]
set flops {}
set macros {}
set clocked [all_registers -clock [all_clocks] -clock_pins]
puts [format "report_corner.tcl: %s: %d register clock pins on no clock left out" $corner \
    [expr {[llength [all_registers -clock_pins]] - [llength $clocked]}]]
foreach pin $clocked {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $pin
    } else {
        lappend flops $pin
    }
}
set gates [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]]

# Measure each flip-flop's latency, midway between early and late, and its clock slew
set latency {}
set slews {}
foreach pin $flops {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set latency [get_full_name $pin] [expr {($early + $late) / 2.0}]
    lappend slews [get_property $pin slew_max_rise]
}
set values [dict values $latency]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
puts [format "report_corner.tcl: %s: %d flip-flops, %d clock gates, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $corner [llength $flops] $gates $low $high $mean [expr {$high - $low}]]
puts [format "report_corner.tcl: %s: clock-pin slew at the flip-flops %.1f ps at most, %.1f ps on average" \
    $corner [expr {1000 * [tcl::mathfunc::max {*}$slews]}] [expr {1000 * [tcl::mathop::+ {*}$slews] / [llength $slews]}]]
foreach pin $macros {
    puts [format "report_corner.tcl: %s: SRAM clock %s at %.3f ns, slew %.1f ps" $corner [get_full_name $pin] \
        [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}] \
        [expr {1000 * [get_property $pin slew_max_rise]}]]
}

# Find the flip-flops on port paths, the scan enable aside, and their distance from the mean
# scan_en reaches every flip-flop, so the skew above is its figure.
set ends {}
foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk core_rst_n test_mode scan_en}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        lappend ends [get_full_name [get_cells -of_objects $pin]]
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        lappend ends [get_full_name [get_cells -of_objects $pin]]
    }
}
set farthest 0.0
set worst ""
set count 0
set port_cells [lsort -unique $ends]
foreach cell $port_cells {
    set pin "$cell/CLK"
    if {![dict exists $latency $pin]} continue
    incr count
    set gap [expr {abs([dict get $latency $pin] - $mean)}]
    if {$gap > $farthest} {
        set farthest $gap
        set worst $cell
    }
}
puts [format "report_corner.tcl: %s: %d flip-flops on port paths, the farthest %.3f ns from the mean (%s)" \
    $corner $count $farthest $worst]

# Report setup and hold, and the worst path of each
set figures {}
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
    with_output_to_variable text "$command -digits 3"
    lappend figures [lindex $text end]
}
puts [format "report_corner.tcl: %s: setup worst slack %s ns, TNS %s ns; hold worst slack %s ns, TNS %s ns" $corner {*}$figures]
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# Report electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators
