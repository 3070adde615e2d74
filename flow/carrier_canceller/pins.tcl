# Partition pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer Metal4
set clock_pin core_clk

# Order the ports by the data flow along the south edge
# West of the clock come the scan inputs, the converter samples, the slot and delay commands, the register
# bus and the reset; east of it the read data, the received samples for the estimator, the cleaned samples
# for the interleaver and the scan outputs.
set west_groups {scan_in scan_en test_mode wide_valid wide_data slot_start pilot_symbol delay_load delay_value
    cfg_select cfg_write cfg_address cfg_wdata core_rst_n}
set east_groups {cfg_rdata received_valid received_data cleaned_valid cleaned_data scan_out}

# Find the bits of each port, lowest first
set bits {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> port index]} { error "pins.tcl: cannot read the port $name" }
    dict lappend bits $port [list [expr {$index eq "" ? 0 : $index}] $name]
}
foreach port [dict keys $bits] {
    if {$port ne $clock_pin && $port ni $west_groups && $port ni $east_groups} {
        error "pins.tcl: the port $port has no place in the pin order"
    }
}
foreach side {west east} {
    set $side {}
    foreach port [set ${side}_groups] {
        if {![dict exists $bits $port]} { error "pins.tcl: the design has no port $port" }
        foreach bit [lsort -integer -index 0 [dict get $bits $port]] { lappend $side [lindex $bit 1] }
    }
}

# Spread pins evenly from one place to another on the layer's tracks
proc place_pin_row {names from to layer y origin pitch} {
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set x [expr {$from + $index * $step}]
        set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# Place the clock at the middle of the edge and each side over its half
# The clock pin sits on the track nearest the middle, with a free stretch on both sides.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set pitch [expr {double($track_step) / $units}]
set origin [expr {double($track_origin) / $units}]
set left [expr {double([$die xMin]) / $units}]
set right [expr {double([$die xMax]) / $units}]
set middle [expr {$origin + round((($left + $right) / 2 - $origin) / $pitch) * $pitch}]
set corner 20.0
set clearance 10.0
set y [expr {double([$die yMin]) / $units}]
place_pin -pin_name $clock_pin -layer $layer -location [list $middle $y] -force_to_die_boundary
place_pin_row $west [expr {$left + $corner}] [expr {$middle - $clearance}] $layer $y $origin $pitch
place_pin_row $east [expr {$middle + $clearance}] [expr {$right - $corner}] $layer $y $origin $pitch
puts "pins.tcl: [llength $west] pins west of $clock_pin at [format %.2f $middle] um and [llength $east] east of it"
