# Diodes at the partitions' edges

# The partition's LEF counts only what lies inside it, so a net that crosses its edge can break the antenna rule in
# the GDS while the router's check passes. Put a diode beside each partition input and beside each gate that a
# partition drives, before the global routes are made.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
if {$diode_master eq "NULL"} {
    error "antennas.tcl: no cell $::env(ANTENNA_CELL)"
}

# Place one diode on a net at a point, in the fence of the cell that it serves
proc add_diode {block master net x y group} {
    set name "partition_diode_[incr ::diode_count]"
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED

    # Lift a kept net's flag for the connection alone, as on the core reset tree's leaves
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    if {$group ne "NULL"} {
        $group addInst $diode
    }
}

# Find the partitions' signal pins
set ::diode_count 0
set input_diodes 0
set gate_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "carrier_canceller"} {
        continue
    }
    set group [$block findGroup ports_[$inst getName]]
    if {$group eq "NULL"} {
        error "antennas.tcl: [$inst getName] has no fence for its ports"
    }
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }

        # Diode beside an input, in the row of the port fence next to the partition
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {[$inst getOrient] eq "R0" ? [$fence yMax] - [$diode_master getHeight] : [$fence yMin]}]
            add_diode $block $diode_master $net $x $y $group
            incr input_diodes
            continue
        }

        # Diode beside each gate that the output drives
        foreach sink [$net getITerms] {
            set gate [$sink getInst]
            if {$gate eq $inst || ![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
                continue
            }
            set place [$gate getLocation]
            set gate_group [$gate getGroup]
            add_diode $block $diode_master $net [lindex $place 0] [lindex $place 1] $gate_group
            incr gate_diodes
        }
    }
}
puts "antennas.tcl: $input_diodes diodes beside partition inputs, $gate_diodes beside gates that partitions drive"

# Join the diodes' rails and legalize them
global_connect
detailed_placement
check_placement -verbose

# Time both modes in this stage's repairs
source [file join [file dirname [info script]] modes.tcl]
