# Flat timing across both levels

# Reads each level's final netlist, links the top, reads the top's extracted wires and each partition's on its
# instance path, and times one corner in one mode. Any missing file, unlinked cell or net without wires fails it,
# as does a negative worst slack.
proc fail {message} {
    puts "flat_timing.tcl: FAIL: $message"
    exit 1
}

# Check the inputs
foreach name {FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_LIBRARIES FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST
        FLAT_PARTITION_SPEF FLAT_PARTITIONS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set label "$::env(FLAT_CORNER) $::env(FLAT_MODE)"
foreach file [concat $::env(FLAT_LIBRARIES) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
        $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF)] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing or empty file $file"
    }
}
puts "flat_timing.tcl: $label: reading [llength $::env(FLAT_LIBRARIES)] libraries and both netlists"

# Read the libraries and link both levels
foreach library $::env(FLAT_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design echo_canceller -no_black_boxes]} {
    fail "echo_canceller does not link: a cell is in neither netlist nor any library"
}

# Check that every partition instance is linked to the partition's netlist
foreach partition $::env(FLAT_PARTITIONS) {
    set cells [get_cells -quiet $partition]
    if {![llength $cells] || ![get_property $cells is_hierarchical]} {
        fail "$partition is not a linked instance of the partition's netlist"
    }
    set inside [llength [get_cells -quiet $partition/*]]
    if {$inside == 0} {
        fail "$partition is linked with no cells inside"
    }
    puts "flat_timing.tcl: $label: $partition linked with $inside cells at its first level"
}
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] eq ""} {
        fail "[get_full_name $cell] has no library cell"
    }
    incr leaves
}
puts "flat_timing.tcl: $label: $leaves leaf cells linked"

# Read the extracted wires, the partitions' on their instance paths
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $::env(FLAT_PARTITIONS) {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# Check that every driver has its wires
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {(\d+)\s+unannotated} $annotation -> unannotated] ||
        ![regexp {(\d+)\s+partially} $annotation -> partial]} {
    fail "the count of drivers without wires is not in the report"
}
# Count only the unannotated drivers that have a load, since a dangling output has no wire to annotate
set loaded 0
set dangling 0
if {$unannotated > 0} {
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    foreach line [split $listing "\n"] {
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$name eq "" || ![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {[llength $net]} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {[llength $loads]} {
            incr loaded
            puts "flat_timing.tcl: no wires on $name"
        } else {
            incr dangling
        }
    }
    if {$loaded + $dangling != $unannotated} {
        fail "read $loaded loaded and $dangling dangling drivers of the $unannotated without wires"
    }
    puts "flat_timing.tcl: $dangling unannotated drivers have no load"
}
if {$loaded > 0 || $partial > 0} {
    fail "$loaded drivers with loads but without wires and $partial with part of them: a SPEF was not read in full"
}

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report setup and hold, and the worst path of each
set figures {}
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
    with_output_to_variable text "$command -digits 3"
    lappend figures [lindex $text end]
}
puts [format "flat_timing.tcl: %s: setup worst slack %s ns, TNS %s ns; hold worst slack %s ns, TNS %s ns" $label {*}$figures]
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# Report the ends inside each partition, which the top alone times only by the partition's view
foreach partition $::env(FLAT_PARTITIONS) {
    set ends [get_pins -quiet $partition/*/D]
    if {![llength $ends]} {
        fail "$partition has no register inputs to time"
    }
    set worst {}
    foreach side {max min} {
        with_output_to_variable text {report_checks -path_delay $side -to $ends -format end -group_path_count 1 -digits 3}
        set slacks [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text]
        if {![llength $slacks]} {
            fail "$partition: no $side path reaches its registers"
        }
        lappend worst [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
    }
    puts [format "flat_timing.tcl: %s: %s: %d register inputs, setup worst slack %.3f ns, hold worst slack %.3f ns" \
        $label $partition [llength $ends] {*}$worst]
}
if {[lindex $figures 0] < 0 || [lindex $figures 2] < 0} {
    fail "$label: negative slack"
}
puts "flat_timing.tcl: $label: PASS"
