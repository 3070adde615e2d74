# Hand-off constraints

# Writes a level's SDC of one mode for reading alone, with every port delay as a plain figure against its clock.
# The project's budgets count from the mean clock arrival at the registers, so each figure takes in the arrival that
# clock_arrival.tcl measured on the routed layout: the slow corner's for -max, the fast corner's for -min.
proc fail {message} {
    puts "handoff_sdc.tcl: FAIL: $message"
    exit 1
}

foreach name {HANDOFF_SOURCE HANDOFF_MODE HANDOFF_ARRIVALS HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(HANDOFF_MODE)

# Read the arrivals of the mode
# Each row: design, mode, corner, clock, flip-flops, early, mean and late arrival in ns, and the reference flip-flop
# with its early and late arrival.
set arrival {}
foreach file $::env(HANDOFF_ARRIVALS) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 11} { fail "$file: unparsed line '$line'" }
        lassign $line design row_mode corner clock count early mean late reference reference_early reference_late
        if {$row_mode ne $mode} continue
        dict set arrival $corner $clock [dict create count $count early $early mean $mean late $late \
            reference $reference reference_early $reference_early reference_late $reference_late]
        set level $design
    }
    close $channel
}
foreach corner {slow fast} {
    if {![dict exists $arrival $corner]} { fail "no $corner arrival of the $mode mode in $::env(HANDOFF_ARRIVALS)" }
}

# Pick the arrival that the sign-off's timer gives each delay
# The timer takes a reference pin's clock arrival on the side of the check, with its derate: the late arrival for
# -max and the early one for -min, at inputs and outputs alike. The reference pin is the flip-flop whose arrival lies
# nearest the mean, and the figure takes that flip-flop's arrival, so that port slack stays as the sign-off times it.
set pick {
    set_input_delay,-max {slow reference_late +1}
    set_input_delay,-min {fast reference_early +1}
    set_output_delay,-max {slow reference_late -1}
    set_output_delay,-min {fast reference_early -1}
}
proc figure {command side clock delay} {
    global arrival pick
    lassign [dict get $pick $command,$side] corner column sign
    if {![dict exists $arrival $corner $clock]} { fail "no $corner arrival of $clock" }
    set time [dict get $arrival $corner $clock $column]
    format %.4f [expr {$delay + $sign * $time}]
}

# Find the file that defines the arrival procs, the one source that the hand-off can leave out
proc defines_arrival {file} {
    if {![file readable $file]} { return 0 }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp {\nproc at_mean_arrival } $text
}

# Read the project's SDC, one whole command at a time
set channel [open $::env(HANDOFF_SOURCE)]
set lines [split [read $channel] \n]
close $channel
set commands {}
set pending ""
foreach line $lines {
    append pending $line
    if {[info complete $pending\n]} {
        lappend commands $pending
        set pending ""
    } else {
        append pending \n
    }
}
if {$pending ne ""} { fail "$::env(HANDOFF_SOURCE) ends inside a command" }

# Rewrite the budget commands and keep the rest
set clock_of {}
set ports_of {}
set delayed {}
set crossings {}
set body {}
set rewritten 0
set crossing_pattern {^set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]$}
set unwritable_pattern {\$|at_mean_arrival|mean_clock_arrival|-reference_pin|\msource\M|^set_min_delay.*-ignore_clock_latency}
foreach command $commands {
    set trimmed [string trim $command]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        lappend body $command
    } elseif {[regexp {^source\s+(\S+)$} $trimmed -> file]} {
        if {![defines_arrival $file]} { fail "source of $file, which the hand-off cannot take in" }
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> name clock]} {
        dict set clock_of $name $clock
    } elseif {[regexp {^set\s+(\w+)\s+(\[.*\])$} $trimmed -> name ports]} {
        dict set ports_of $name $ports
    } elseif {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $trimmed \
            -> kind clock_name side delay target]} {
        if {![dict exists $clock_of $clock_name]} { fail "\$$clock_name is no at_mean_arrival: $trimmed" }
        if {![string is double -strict $delay]} { fail "delay '$delay' is not a figure: $trimmed" }
        if {[regexp {^\$(\w+)$} $target -> ports_name]} {
            if {![dict exists $ports_of $ports_name]} { fail "\$$ports_name is not set: $trimmed" }
            set target [dict get $ports_of $ports_name]
        }
        if {[string first \$ $target] >= 0} { fail "unresolved variable in $trimmed" }
        set clock [dict get $clock_of $clock_name]
        lappend body "$kind [figure $kind $side $clock $delay] -clock \[get_clocks $clock\] $side $target"
        if {$side eq "-max"} { dict lappend delayed $kind,$clock $target }
        incr rewritten
    } elseif {[regexp $crossing_pattern $trimmed -> bound from to]} {
        lappend crossings [list $bound $from $to]
        lappend body $command
    } elseif {[regexp $unwritable_pattern $trimmed]} {
        fail "cannot write this command on its own: $trimmed"
    } else {
        lappend body $command
    }
}
if {$rewritten == 0} { fail "no port delay in $::env(HANDOFF_SOURCE)" }

# Bound the output paths across the clocks
# Under a bound that ignores clock latency, the sign-off's timer keeps a reference pin's arrival in an input delay
# but drops it from an output delay, so an output path across the clocks counts from the bare budget there. The
# figures here hold the arrival, so each output with a delay on the capturing clock gets a bound of its own, less the
# reference's late arrival at the slow corner, which leaves its setup slack as it was.
set extra {}
foreach crossing $crossings {
    lassign $crossing bound from to
    if {![string is double -strict $bound]} { fail "bound '$bound' is not a figure" }
    if {![dict exists $delayed set_output_delay,$to]} continue
    foreach target [dict get $delayed set_output_delay,$to] {
        lappend extra [format "set_max_delay %.4f -ignore_clock_latency -from \[get_clocks %s\] -to %s" \
            [expr {$bound - [dict get $arrival slow $to reference_late]}] $from $target]
    }
}

# Write the header with the arrivals, the commands and the clock propagation
while {[llength $body] && [string trim [lindex $body end]] eq ""} { set body [lrange $body 0 end-1] }
set source $::env(HANDOFF_SOURCE)
if {[file pathtype $source] ne "relative"} { set source [file tail $source] }
set out [open $::env(HANDOFF_OUT) w]
puts $out "[string trimright [lindex $body 0]], hand-off"
puts $out "#"
set note "Written by flow/handoff_sdc.tcl from $source, to be read on its own. The port budgets there count\
    from the mean clock arrival at the flip-flops of $level. Here each port delay is a plain figure against its clock\
    with that arrival taken in: an input delay adds it and an output delay subtracts it. The arrivals were measured in\
    OpenSTA on the final netlist with the corner's extracted wires, one corner a session. Each is the derated arrival\
    at the flip-flop that the project's SDC takes there as its reference pin, late for -max at the slow corner and\
    early for -min at the fast corner:"
set line "#"
foreach word [regexp -all -inline {\S+} $note] {
    if {[string length "$line $word"] > 116} {
        puts $out $line
        set line "#"
    }
    append line " $word"
}
puts $out $line
puts $out "#"
puts $out [format "#   %-9s %-6s %10s %9s %9s %9s  %s" clock corner flip-flops "early ns" "mean ns" "late ns" "used"]
foreach corner {slow fast} {
    dict for {clock figures} [dict get $arrival $corner] {
        set used [expr {$corner eq "slow" ? "the reference's late arrival, for -max" : "the reference's early arrival, for -min"}]
        puts $out [format "#   %-9s %-6s %10d %9.4f %9.4f %9.4f  %s" $clock $corner [dict get $figures count] \
            [dict get $figures early] [dict get $figures mean] [dict get $figures late] $used]
        puts $out [format "#   %-9s %-6s %10s %9.4f %9s %9.4f  reference %s" "" "" "" [dict get $figures reference_early] "" \
            [dict get $figures reference_late] [dict get $figures reference]]
    }
}
puts $out "#"
puts $out "# Time the block with its clocks propagated on the routed tree, as the last command sets them."
puts $out [join [lrange $body 1 end] \n]
if {[llength $extra]} {
    puts $out ""
    puts $out "# Output paths across the clocks"
    puts $out "# The bounds between the clocks ignore clock latency, and with it the arrival in the project's output budgets."
    puts $out "# Each output's own bound here is less the arrival that its delay holds, so that such a path keeps its budget."
    puts $out [join $extra \n]
}
puts $out ""
puts $out "# Propagated clocks"
puts $out "# The port delays hold the clock arrival at the flip-flops, so the clocks must not be ideal."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "handoff_sdc.tcl: wrote [file tail $::env(HANDOFF_OUT)] from $source, $rewritten port delays"
