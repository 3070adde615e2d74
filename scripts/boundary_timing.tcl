# Boundary timing of the partitions

# Times the paths between the top's registers and each partition instance, at one corner in one mode, either on the
# partition's timing view ('views') or on both levels' netlists and extracted wires ('flat'). Any missing file,
# unlinked cell, net without wires or report line that does not read back fails it.
proc fail {message} {
    puts "boundary_timing.tcl: FAIL: $message"
    exit 1
}

# Check the inputs
foreach name {BOUNDARY_KIND BOUNDARY_CORNER BOUNDARY_MODE BOUNDARY_SDC BOUNDARY_LIBRARIES BOUNDARY_TOP_NETLIST
        BOUNDARY_TOP_SPEF BOUNDARY_PARTITIONS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set kind $::env(BOUNDARY_KIND)
switch -- $kind {
    views { set kind_inputs {BOUNDARY_PARTITION_VIEW} }
    flat { set kind_inputs {BOUNDARY_PARTITION_NETLIST BOUNDARY_PARTITION_SPEF} }
    default { fail "BOUNDARY_KIND is '$kind', not views or flat" }
}
set files [concat $::env(BOUNDARY_LIBRARIES) $::env(BOUNDARY_SDC) $::env(BOUNDARY_TOP_NETLIST) $::env(BOUNDARY_TOP_SPEF)]
foreach name $kind_inputs {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    lappend files $::env($name)
}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing or empty file $file"
    }
}
set label "$::env(BOUNDARY_CORNER) $::env(BOUNDARY_MODE) $kind"
set partitions $::env(BOUNDARY_PARTITIONS)
puts "boundary_timing.tcl: $label: reading [llength $::env(BOUNDARY_LIBRARIES)] libraries and the top's netlist"

# Read the libraries, the partition's view among them for the views
foreach library $::env(BOUNDARY_LIBRARIES) {
    read_liberty $library
}
if {$kind eq "views"} {
    read_liberty $::env(BOUNDARY_PARTITION_VIEW)
} else {
    read_verilog $::env(BOUNDARY_PARTITION_NETLIST)
}
read_verilog $::env(BOUNDARY_TOP_NETLIST)
if {![link_design echo_canceller -no_black_boxes]} {
    fail "echo_canceller does not link: a cell is in neither netlist nor any library"
}

# Check that each partition instance is the view's cell or the partition's netlist
set views [get_lib_cells -quiet */carrier_canceller]
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell]} {
        fail "$partition is not an instance of the top"
    }
    if {$kind eq "views"} {
        if {[get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "carrier_canceller"} {
            fail "$partition is not linked to the partition's view"
        }
    } else {
        if {[llength $views]} {
            fail "a library holds a carrier_canceller cell, so the flat timing would not be flat"
        }
        if {![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $partition/*]]} {
            fail "$partition is not a linked instance of the partition's netlist"
        }
    }
}
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] eq ""} {
        fail "[get_full_name $cell] has no library cell"
    }
    incr leaves
}
puts "boundary_timing.tcl: $label: $leaves leaf cells linked"

# Read the extracted wires, the partitions' on their instance paths in flat timing
read_spef $::env(BOUNDARY_TOP_SPEF)
if {$kind eq "flat"} {
    foreach partition $partitions {
        read_spef -path $partition $::env(BOUNDARY_PARTITION_SPEF)
    }
}

# Check that every driver has its wires
# A view's output that the top leaves open has no wire in the top's SPEF, so such a driver is let through and
# counted. Any other driver without wires fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation \
        -> unannotated listed partial]} {
    puts $annotation
    fail "the count of drivers without wires is not in the report"
}
set drivers [regexp -all -inline {\S+} $listed]
if {[llength $drivers] != $unannotated} {
    fail "the report counts $unannotated drivers without wires and lists [llength $drivers]"
}
set open_outputs 0
set spare_outputs 0
foreach name $drivers {
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    set owner [lindex [split $name /] 0]

    # Skip the spare cells' open outputs, in the top and in each partition
    if {[llength $pin] && [string match spare_* [lindex [split $name /] end-1]] && (![llength $net] || $net eq "NULL")} {
        incr spare_outputs
        continue
    }
    if {![llength $pin] || $owner ni $partitions || [get_property $pin direction] ne "output" ||
            [get_full_name [get_cells -of_objects $pin]] ne $owner ||
            ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1)} {
        fail "$name drives a net without wires: a SPEF was not read in full"
    }
    incr open_outputs
}
if {$partial > 0} {
    report_parasitic_annotation -report_unannotated
    fail "$partial drivers with part of their wires: a SPEF was not read in full"
}
puts "boundary_timing.tcl: $label: every driver has its wires but $open_outputs partition outputs that the top leaves open\
    and $spare_outputs spare cell outputs"

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

# Sort the registers into the top's and each partition's
# In the views the partition instance is itself a register of the top's netlist.
set top_registers {}
foreach cell [all_registers] {
    set name [get_full_name $cell]
    set owner [lindex [split $name /] 0]
    if {$owner in $partitions} continue
    lappend top_registers $cell
    dict set is_top $name 1
}
puts "boundary_timing.tcl: $label: [llength $top_registers] registers in the top"

# Return the worst of the paths that find_timing_paths finds, one for each path group
proc worst_path {arguments} {
    set worst ""
    foreach path [find_timing_paths {*}$arguments -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Return the path that a top register's search finds, from it through a port or through a port to it
proc boundary_path {direction register port side} {
    if {$direction eq "in"} {
        return [worst_path [list -from [get_cells $register] -through [get_pins $port] -path_delay $side]]
    }
    return [worst_path [list -through [get_pins $port] -to [get_cells $register] -path_delay $side]]
}

# Time each partition's boundary in both directions
# Inputs run from a top register through a partition input to the view's pin or to a register inside; outputs run
# from the view's clock pin or a register inside through a partition output to a top register. Each top register is
# timed through each port that it reaches or that reaches it, so that the same register can be compared in both
# kinds of timing.
set checks {max setup min hold}
foreach partition $partitions {
    set inputs [get_pins -quiet $partition/* -filter "direction == input"]
    set outputs [get_pins -quiet $partition/* -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} {
        fail "$partition has no input or no output pins"
    }
    foreach direction {in out} {
        set ports [lmap pin [expr {$direction eq "in" ? $inputs : $outputs}] {get_full_name $pin}]

        # Find the top registers on each port
        set register_ports {}
        foreach port $ports {
            if {$direction eq "in"} {
                set ends [get_fanin -to [get_pins $port] -startpoints_only -flat]
            } else {
                set ends [get_fanout -from [get_pins $port] -endpoints_only -flat]
            }
            foreach end $ends {
                foreach cell [get_cells -quiet -of_objects $end] {
                    set name [get_full_name $cell]
                    if {[dict exists $is_top $name] && !([dict exists $register_ports $name] &&
                            $port in [dict get $register_ports $name])} {
                        dict lappend register_ports $name $port
                    }
                }
            }
        }
        set registers [lsort [dict keys $register_ports]]
        if {![llength $registers]} {
            fail "$partition $direction: no top register on its ports"
        }
        puts "boundary_timing.tcl: $label: $partition $direction: [llength $registers] top registers on [llength $ports] ports"

        foreach {side check} $checks {
            # Take each top register's worst path through its ports
            set worst {}
            foreach register $registers {
                set best {}
                foreach port [dict get $register_ports $register] {
                    set path [boundary_path $direction $register $port $side]
                    if {$path eq ""} continue
                    set slack [get_property $path slack]
                    set inner [get_full_name [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]]
                    if {![string match $partition/* $inner]} {
                        fail "$partition $direction: the $check path of $register through $port leaves the partition at $inner"
                    }
                    if {![llength $best] || $slack < [lindex $best 0]} {
                        set best [list $slack $register $port $inner]
                    }
                }
                if {![llength $best]} continue
                puts [format "boundary_timing.tcl: %s: %s %s %s: register %s slack %.3f ns, port %s, inside %s" \
                    $label $partition $direction $check $register {*}[lrange $best 0 0] {*}[lrange $best 2 3]]
                if {![llength $worst] || [lindex $best 0] < [lindex $worst 0]} {
                    set worst $best
                }
            }
            if {![llength $worst]} {
                fail "$partition $direction: no $check path from or to a top register"
            }
            lassign $worst slack register port inner

            # Check that no top register was missed: the search over all of them finds the same slack
            if {$direction eq "in"} {
                set path [worst_path [list -from $top_registers -through [get_pins $ports] -path_delay $side]]
            } else {
                set path [worst_path [list -through [get_pins $ports] -to $top_registers -path_delay $side]]
            }
            if {$path eq "" || abs([get_property $path slack] - $slack) > 1e-6} {
                fail "$partition $direction $check: the worst path of all top registers is not the worst of their own"
            }

            # Report the worst path and read its slack and check back
            set path [boundary_path $direction $register $port $side]
            if {$direction eq "in"} {
                set clock_pin [get_property $path endpoint_clock_pin]
                with_output_to_variable report {report_checks -path_delay $side -from [get_cells $register] \
                    -through [get_pins $port] -to [get_pins $inner] -format full_clock_expanded -digits 3}
            } else {
                set start_cell [get_cells -of_objects [get_pins $inner]]
                set clock_pin [get_pins -quiet -of_objects $start_cell -filter "is_clock"]
                with_output_to_variable report {report_checks -path_delay $side -from $start_cell \
                    -through [get_pins $port] -to [get_cells $register] -format full_clock_expanded -digits 3}
            }
            puts $report
            if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $report -> reported] ||
                    ![regexp {library (setup|hold|recovery|removal) time} $report -> role]} {
                fail "$partition $direction $check: the worst path's report has no slack or no check"
            }
            if {abs($reported - $slack) > 0.0015} {
                fail "$partition $direction $check: the report gives $reported ns, the path $slack ns"
            }
            if {[llength $clock_pin] != 1} {
                fail "$partition $direction $check: the partition side of the worst path has no single clock pin"
            }

            # Take the clock's arrival that the check uses: early at a capture for setup, late for hold
            set late [expr {($direction eq "in") == ($side eq "min")}]
            set clock_arrival [get_property $clock_pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
            puts [format "boundary_timing.tcl: %s: %s %s %s worst: slack %.3f ns, %s check, register %s, port %s, inside %s, clock %s at %.3f ns" \
                $label $partition $direction $check $slack $role $register $port $inner [get_full_name $clock_pin] \
                $clock_arrival]
        }
    }
}
puts "boundary_timing.tcl: $label: PASS"
