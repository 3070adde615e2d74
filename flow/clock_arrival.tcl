# Clock arrival at the registers

# Measures each clock's arrival at its flip-flops on the level's final netlist and extracted wires, at one corner and
# in one mode, and writes it as a table row for the hand-off constraints. One corner a session, so that each figure
# is that corner's alone.
# The level is timed in OpenSTA from the files that handoff-sdc-timing reads, so that the reference flip-flop and its
# arrival are those of the project's SDC there. The layout tool's routed database holds the antenna diodes, which the
# final netlist lacks, and its session of the SDC helper leaves the partitions' clock pins out of the top's mean.
# Its figures put release 1.3's top 6.1 ps from the project's SDC.
foreach name {ARRIVAL_CORNER ARRIVAL_MODE ARRIVAL_LIBRARIES ARRIVAL_NETLIST ARRIVAL_TOP ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_arrival.tcl: $name is not set" }
}
set corner $::env(ARRIVAL_CORNER)
set mode $::env(ARRIVAL_MODE)
set design $::env(ARRIVAL_TOP)

# Read the level with the corner's libraries and extracted wires
foreach library $::env(ARRIVAL_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
if {![link_design $design]} { error "clock_arrival.tcl: $design does not link" }
read_spef $::env(ARRIVAL_SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# Average the early, late and midway arrival of each clock's rising-edge flip-flops
# Macros, memories and clock gates are left out: they are no sinks of the tree, and the port budgets count from its
# sinks. The port budgets count from one reference flip-flop near the mean, which the constraints' at_mean_arrival
# picks. Its early and late arrival are written beside the means.
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[get_property $instance is_macro] || [get_property $instance is_memory]} continue
        set cell [get_full_name $instance]
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {![string is double -strict $min] || ![string is double -strict $max] || $min > $max || abs($max) > 1e3} {
            error "clock_arrival.tcl: $name reaches $cell with no usable arrival ($min, $max)"
        }
        lappend early $min
        lappend late $max
    }
    set count [llength $early]
    if {$count == 0} { error "clock_arrival.tcl: $name reaches no flip-flop" }
    set early_mean [expr {[tcl::mathop::+ {*}$early] / $count}]
    set late_mean [expr {[tcl::mathop::+ {*}$late] / $count}]
    set midway [expr {($early_mean + $late_mean) / 2}]

    # Find the reference flip-flop that the constraints' at_mean_arrival takes on the extracted wires
    if {[info commands at_mean_arrival] eq ""} { error "clock_arrival.tcl: the constraints define no at_mean_arrival" }
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} { error "clock_arrival.tcl: at_mean_arrival gives $name no reference pin" }
    set reference_pin [lindex $words [expr {$index + 1}]]
    set reference [get_full_name $reference_pin]
    set reference_early [get_property $reference_pin arrival_min_rise]
    set reference_late [get_property $reference_pin arrival_max_rise]
    if {![string is double -strict $reference_early] || ![string is double -strict $reference_late]} {
        error "clock_arrival.tcl: the reference $reference has no usable arrival"
    }
    set offset [expr {($reference_early + $reference_late) / 2 - $midway}]
    lappend rows [format "%s %s %s %s %d %.4f %.4f %.4f %s %.4f %.4f" $design $mode $corner $name $count $early_mean \
        $midway $late_mean $reference $reference_early $reference_late]
    puts [format "clock_arrival.tcl: %s %s %s: %s at %d flip-flops, early %.4f ns, mean %.4f ns, late %.4f ns" \
        $design $mode $corner $name $count $early_mean $midway $late_mean]
    puts [format "clock_arrival.tcl: %s %s %s: %s reference %s, early %.4f ns, late %.4f ns, %.1f ps from the mean" \
        $design $mode $corner $name $reference $reference_early $reference_late [expr {abs($offset) * 1000}]]
}

# Write the rows
set table [open $::env(ARRIVAL_TABLE) w]
puts $table "# design mode corner clock flip-flops early_ns mean_ns late_ns reference reference_early_ns reference_late_ns"
puts $table [join $rows \n]
close $table
