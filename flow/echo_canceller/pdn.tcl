# Top-level power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the band's grid
# TopMetal2 runs across the whole die and becomes the design's supply pins. TopMetal1 drops to the rails in the band
# and the channels. It stops at the SRAMs, whose own grid below takes over, and at the partitions only because their
# abstract obstructs TopMetal1: an abstract without that obstruction would get the band's straps across its own.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid top -layer TopMetal2 -width 5.00 -pitch 50.40 -offset 10.00
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partitions from TopMetal2
# Their supply pins are TopMetal1 straps, so vias to the band's TopMetal2 straps are all that is needed.
define_pdn_grid -macro -name partitions -cells carrier_canceller
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Pair the SRAM stripes
# Each VDD! stripe on Metal4 pairs with the VSS! stripe just east of it.
set sram [[ord::get_db] findMaster $::env(SRAM)]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set stripes {}
foreach pin {VDD! VSS!} {
    set edges {}
    foreach mpin [[$sram findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "Metal4"} {
                lappend edges [list [$box xMin] [$box xMax]]
            }
        }
    }
    dict set stripes $pin [lsort -unique -integer -index 0 $edges]
}
set pairs {}
foreach power [dict get $stripes VDD!] {
    foreach ground [dict get $stripes VSS!] {
        set distance [expr {[lindex $ground 0] - [lindex $power 0]}]
        if {$distance > 0 && $distance <= 6 * $units} {
            lappend pairs [list $power $ground]
            break
        }
    }
}

# Strap every fourth pair
# The other pairs stay uncovered, so that TopMetal1 keeps free tracks over the SRAMs for wires across the band.
define_pdn_grid -macro -name srams -cells $::env(SRAM)
set strapped 0
for {set index 0} {$index < [llength $pairs]} {incr index 4} {
    lassign [lindex $pairs $index] power ground
    set width [expr {[lindex $power 1] - [lindex $power 0]}]
    add_pdn_stripe -grid srams -layer TopMetal1 -starts_with POWER -width [expr {double($width) / $units}] \
        -spacing [expr {double([lindex $ground 0] - [lindex $power 1]) / $units}] \
        -offset [expr {([lindex $power 0] + $width / 2.0) / $units}] -pitch [expr {double([$sram getWidth]) / $units}] \
        -number_of_straps 1
    incr strapped
}
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}
puts [format "pdn.tcl: SRAM stripes %d VDD! and %d VSS! in %d pairs, %d pairs strapped on TopMetal1" \
    [llength [dict get $stripes VDD!]] [llength [dict get $stripes VSS!]] [llength $pairs] $strapped]
