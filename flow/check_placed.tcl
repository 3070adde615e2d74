# Placed design checks
# Stops the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply. Expects the design, its libraries and its SDC already read.
set failures {}

# Read the constraints again and keep what the reader says
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {not found|matches nothing|no (ports|pins|cells|nets|clocks) match} $line]} {
        lappend failures "constraint matches nothing: [string trim $line]"
    }
}

# Find endpoints and clocks without constraints
with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
foreach line [split $setup_messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: [string trim $line]"
    }
}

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

# Report the outcome, and stop on any failure
puts "check_placed.tcl: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "check_placed.tcl: FAIL: $failure"
    }
    error "check_placed.tcl: [llength $failures] failures"
}
puts "check_placed.tcl: no unconstrained endpoint, unmatched constraint, illegal macro or loose supply pin"
