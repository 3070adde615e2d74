# Placed design checks
# Stops the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply, a flip-flop other than a spare that is no scan cell, a cell other than a spare that drives
# nothing, or a spare group that is not whole, kept, tied and clear. Expects the design, its libraries and its SDC
# already read.
set failures {}

# Read the constraints again and keep what the reader says
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {not found|matches nothing|no (ports|pins|cells|nets|clocks) match} $line]} {
        lappend failures "constraint matches nothing: [string trim $line]"
    }
}

# Find endpoints and clocks without constraints
# The spare flip-flops' clock pins are tied low, so the timer lists them as unclocked. Those pins, of instances
# whose names begin with spare_, are counted and left out, and every other line fails.
with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
set unclocked_spares 0
set listed -1
foreach line [split $setup_messages "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) unclocked register/latch pins?\.$} $line -> count]} {
        set listed $count
        continue
    }
    if {$listed > 0 && [regexp {^  (\S+)$} $line -> pin]} {
        incr listed -1
        if {[string match spare_*/CLK [string map {\\ {}} $pin]]} {
            incr unclocked_spares
        } else {
            lappend failures "check_setup: unclocked register pin $pin"
        }
        continue
    }
    if {$listed > 0} {
        lappend failures "check_setup: $listed unclocked register pins not listed"
    }
    set listed -1
    lappend failures "check_setup: [string trim $line]"
}
if {$listed > 0} {
    lappend failures "check_setup: $listed unclocked register pins not listed"
}
puts "check_placed.tcl: $unclocked_spares unclocked register pins, each a spare flip-flop's clock pin"

# Check each macro: placed, fixed, inside the core, on the grid and apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Check that every supply pin is on a net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$loose > 10} {
    lappend failures "[expr {$loose - 10}] more supply pins on no net"
}

# Check the spare cells: whole groups of the planned cells, kept, tied in their group, clear of every obstacle, and
# their ties serving spares alone
source [file join [file dirname [info script]] spares.tcl]
set census [report_spares $block check_placed.tcl]
set obstacles [spare_obstacles $block]
dict for {group members} [dict get $census groups] {
    foreach {cell master inputs} $spare_cells {
        set inst [$block findInst ${group}_$cell]
        if {$inst eq "NULL"} {
            lappend failures "spare ${group}_$cell is missing"
            continue
        }
        set placed_master [[$inst getMaster] getName]
        if {$placed_master ne $master} {
            lappend failures "spare ${group}_$cell is $placed_master, not $master"
        }
        if {![$inst isDoNotTouch]} {
            lappend failures "spare ${group}_$cell is not dont_touch"
        }
        set tied [lmap input $inputs {list $input low}]
        if {[$inst findITerm RESET_B] ne "NULL"} {
            lappend tied {RESET_B high}
        }
        foreach pair $tied {
            lassign $pair input level
            set iterm [$inst findITerm $input]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || ![regexp "^${group}_$level\(_\[0-9\]+\)?\$" [$net getName]]} {
                lappend failures "spare ${group}_$cell/$input is not on its group's $level tie"
            }
        }
        set box [$inst getBBox]
        if {[spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obstacles]} {
            lappend failures "spare ${group}_$cell lies on a blockage, a fence or a macro"
        }
    }
    if {[llength $members] != [llength $spare_cells] / 3} {
        lappend failures "$group has [llength $members] cells, not [expr {[llength $spare_cells] / 3}]"
    }
}
foreach net [$block getNets] {
    if {![regexp {^spare_g[0-9]+_(low_[0-9]+|high)$} [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![string match spare_g* [[$iterm getInst] getName]]} {
            lappend failures "spare net [$net getName] reaches [[$iterm getInst] getName]"
        }
    }
}

# Check that every flip-flop but the spares is a scan cell
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" &&
            [$master findMTerm SCE] eq "NULL" && ![string match spare_* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    lappend failures "[llength $plain] flip-flops other than spares are not scan cells, such as [lindex $plain 0]"
}

# Check that no cell but the spares drives nothing
set unloaded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_g* [$inst getName]]} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [lmap other [$net getITerms] \
                {expr {[$other isInputSignal] ? $other : [continue]}}]])} {
            incr loaded
        }
    }
    if {$outputs && !$loaded} {
        lappend unloaded [$inst getName]
    }
}
if {[llength $unloaded]} {
    lappend failures "[llength $unloaded] cells other than spares drive nothing, such as [lindex $unloaded 0]"
}

# Report the outcome, and stop on any failure
puts "check_placed.tcl: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "check_placed.tcl: FAIL: $failure"
    }
    error "check_placed.tcl: [llength $failures] failures"
}
puts "check_placed.tcl: no unconstrained endpoint, unmatched constraint, illegal macro, loose supply pin, plain\
    flip-flop or unloaded cell but the spares, and every spare group whole, kept, tied and clear"
