# Port slack of one SDC

# Reads a level's netlist, libraries and extracted wires with one SDC and writes each port's worst setup and hold
# slack as a table. Given the table of another SDC in the same setup, it fails where a port's slack on the checked
# side is larger than there by more than the kinder limit, or smaller by more than the pessimism limit.
proc fail {message} {
    puts "port_slack.tcl: FAIL: $message"
    exit 1
}

foreach name {PORT_SLACK_LABEL PORT_SLACK_LIBRARIES PORT_SLACK_NETLIST PORT_SLACK_TOP PORT_SLACK_SPEF PORT_SLACK_SDC
        PORT_SLACK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set label $::env(PORT_SLACK_LABEL)
foreach file [concat $::env(PORT_SLACK_LIBRARIES) $::env(PORT_SLACK_NETLIST) $::env(PORT_SLACK_SPEF) $::env(PORT_SLACK_SDC)] {
    if {![file readable $file] || [file size $file] == 0} { fail "missing or empty file $file" }
}

# Read the level
foreach library $::env(PORT_SLACK_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(PORT_SLACK_NETLIST)
if {![link_design $::env(PORT_SLACK_TOP)]} { fail "$::env(PORT_SLACK_TOP) does not link" }
read_spef $::env(PORT_SLACK_SPEF)

# Check that every driver with a load has its wires
# A driver whose net reaches no pin or port here (a partition output that the top leaves open, or a spare cell's
# output, which has no net) has no wires to time.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    fail "$label: the count of drivers without wires is not in the report"
}
set open 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "$label: unannotated driver $name is not in the netlist"
    }
    if {![llength $net] || $net eq "NULL"} {
        incr open
    } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
        incr open
    }
}
if {$unannotated - $open > 0 || $partial > 0} {
    fail "$label: [expr {$unannotated - $open}] drivers with loads but no wires and $partial with part of them"
}
puts "port_slack.tcl: $label: every driver with a load has its wires ($open open drivers have none)"

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)
set_propagated_clock [all_clocks]
puts "port_slack.tcl: $label: read [file tail $::env(PORT_SLACK_SDC)]"

# Find each port's worst setup and hold path, and the clocks at its ends
proc clock_name {path property} {
    set clock [get_property $path $property]
    expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}
set rows {}
foreach side {max min} {
    foreach {direction option ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
        foreach port $ports {
            set worst {}
            foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [clock_name $path startpoint_clock] [clock_name $path endpoint_clock]]
                }
            }
            if {![llength $worst]} continue
            lassign $worst slack launch capture
            lappend rows [list $direction [get_full_name $port] $side [format %.4f $slack] $launch $capture]
        }
    }
}
if {![llength $rows]} { fail "$label: no port path is timed" }
set table [open $::env(PORT_SLACK_TABLE) w]
puts $table [join $rows \n]
close $table

# Report the worst port of each direction, check and clock
# The clock is the port's own: the launching one at an input, the capturing one at an output.
proc group_of {row} {
    lassign $row direction port side slack launch capture
    list $direction [expr {$side eq "max" ? "setup" : "hold"}] [expr {$direction eq "input" ? $launch : $capture}]
}
set groups {}
foreach row $rows {
    set key [group_of $row]
    if {![dict exists $groups $key] || [lindex $row 3] < [lindex [dict get $groups $key] 3]} { dict set groups $key $row }
}
dict for {key row} $groups {
    puts [format "port_slack.tcl: %s: %s %s %s worst slack %.4f ns at %s" $label {*}$key [lindex $row 3] [lindex $row 1]]
}

# Compare each port with the reference table on the checked side
# A positive difference is more slack here than in the reference, so this SDC is the kinder one at that port.
if {![info exists ::env(PORT_SLACK_REFERENCE)] || $::env(PORT_SLACK_REFERENCE) eq ""} { exit 0 }
foreach name {PORT_SLACK_SIDE PORT_SLACK_KINDER PORT_SLACK_PESSIMISM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set checked $::env(PORT_SLACK_SIDE)
set kinder_limit $::env(PORT_SLACK_KINDER)
set pessimism_limit $::env(PORT_SLACK_PESSIMISM)
foreach limit [list $kinder_limit $pessimism_limit] {
    if {![string is double -strict $limit] || $limit < 0} { fail "limit '$limit' is not a figure of ps" }
}
set channel [open $::env(PORT_SLACK_REFERENCE)]
set reference {}
foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 6} { fail "$::env(PORT_SLACK_REFERENCE): unparsed line '$line'" }
    dict set reference [lrange $line 0 2] $line
}
close $channel
if {[dict size $reference] != [llength $rows]} {
    fail "$label: the reference times [dict size $reference] port checks, this SDC [llength $rows]"
}
set kindest {}
set harshest {}
set kinder 0
set harsher 0
foreach row $rows {
    set key [lrange $row 0 2]
    if {![dict exists $reference $key]} { fail "$label: [join $key] is not timed in the reference" }
    set difference [expr {1000 * ([lindex $row 3] - [lindex [dict get $reference $key] 3])}]
    set group [group_of $row]
    if {![dict exists $kindest $group] || $difference > [lindex [dict get $kindest $group] 0]} {
        dict set kindest $group [list $difference [lindex $row 1]]
    }
    if {![dict exists $harshest $group] || $difference < [lindex [dict get $harshest $group] 0]} {
        dict set harshest $group [list $difference [lindex $row 1]]
    }
    if {[lindex $row 2] ne $checked} continue
    if {$difference > $kinder_limit} {
        incr kinder
        puts [format "port_slack.tcl: %s: %s %s is kinder by %+.1f ps" $label [lindex $row 1] [lindex $row 2] $difference]
    } elseif {$difference < -$pessimism_limit} {
        incr harsher
        puts [format "port_slack.tcl: %s: %s %s is more pessimistic by %+.1f ps" $label [lindex $row 1] [lindex $row 2] \
            $difference]
    }
}

# Report the kindest and the most pessimistic port of each group
set checked_check [expr {$checked eq "max" ? "setup" : "hold"}]
dict for {group found} $kindest {
    lassign $found most_kind kind_port
    lassign [dict get $harshest $group] most_harsh harsh_port
    set faults {}
    if {$most_kind > $kinder_limit} { lappend faults kinder }
    if {$most_harsh < -$pessimism_limit} { lappend faults "more pessimistic" }
    if {[lindex $group 1] ne $checked_check} {
        set verdict "not checked"
    } elseif {[llength $faults]} {
        set verdict "FAIL, [join $faults { and }]"
    } else {
        set verdict PASS
    }
    puts [format "port_slack.tcl: %s: %s %s %s kindest %+.1f ps at %s, most pessimistic %+.1f ps at %s: %s" \
        $label {*}$group $most_kind $kind_port $most_harsh $harsh_port $verdict]
}
if {$kinder || $harsher} {
    fail "$label: $kinder port checks kinder than the reference by more than $kinder_limit ps,\
        $harsher more pessimistic by more than $pessimism_limit ps"
}
puts "port_slack.tcl: $label: PASS"
