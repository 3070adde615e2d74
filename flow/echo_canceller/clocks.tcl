# Clock balance of the top at one corner

# Read the layout with the libraries of one corner
foreach name {CORNER_NAME CORNER_LIBRARIES CORNER_ODB CORNER_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "clocks.tcl: $name is not set" }
}
set corner $::env(CORNER_NAME)
foreach library $::env(CORNER_LIBRARIES) { read_liberty $library }
read_db $::env(CORNER_ODB)
set ::clock_tree_built 1
read_sdc $::env(CORNER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take extracted wires where a SPEF is given, else estimate them
if {[info exists ::env(CORNER_SPEF)] && $::env(CORNER_SPEF) ne ""} {
    read_spef $::env(CORNER_SPEF)
} elseif {[info exists ::env(CORNER_WIRES)] && $::env(CORNER_WIRES) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Measure a clock pin, midway between early and late
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Sort the clock pins by clock, macros apart
set block [ord::get_db_block]
set macro_pins {}
foreach clock {core_clk ring_clk} {
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[[[$block findInst $name] getMaster] isBlock]} {
            lappend macro_pins $pin
            continue
        }
        dict set values $name [latency $pin]
    }
    set times [dict values $values]
    set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set registers($clock) $values
    puts [format "clocks.tcl: %s: %s %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $corner $clock \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean($clock) \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Report the macros' clock pins against the core clock's mean
foreach pin [lsort -unique $macro_pins] {
    puts [format "clocks.tcl: %s: macro clock %s at %.3f ns, %+.3f ns from the mean" $corner [get_full_name $pin] \
        [latency $pin] [expr {[latency $pin] - $mean(core_clk)}]]
}

# Find each interface's registers and their distance from their clock's mean
foreach {label clock inputs outputs} {
    converter core_clk {conv_*} {}
    framer_input core_clk {framer_slot} {}
    framer_output core_clk {} {framer_*}
    ring core_clk {ring_in_* ring_node_id*} {ring_out_*}
    ring ring_clk {ring_in_* ring_node_id*} {ring_out_*}
} {
    set cells {}
    foreach pattern $inputs {
        foreach pin [get_fanout -from [get_ports $pattern] -endpoints_only -flat] {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    foreach pattern $outputs {
        foreach pin [get_fanin -to [get_ports $pattern] -startpoints_only -flat] {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set gaps {}
    foreach cell [lsort -unique $cells] {
        if {[dict exists $registers($clock) $cell]} {
            lappend gaps [expr {[dict get $registers($clock) $cell] - $mean($clock)}]
        }
    }
    if {[llength $gaps]} {
        puts [format "clocks.tcl: %s: %s registers on %s: %d, %+.3f to %+.3f ns from the mean" $corner $clock $label \
            [llength $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
    }
}

# Find the registers next to the partitions' pins
set gaps {}
foreach inst [get_cells u_partition*] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            set cell [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $registers(core_clk) $cell]} {
                dict set gaps $cell [expr {[dict get $registers(core_clk) $cell] - $mean(core_clk)}]
            }
        }
    }
}
set values [dict values $gaps]
puts [format "clocks.tcl: %s: core_clk registers driving partitions: %d, %+.3f to %+.3f ns from the mean" $corner \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
