# Top-level pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Find the channels and band
set boxes [lmap index {0 1 2 3} {[$block findInst u_partition$index] getBBox}]
lassign $boxes north_west north_east south_west south_east
set north_channel [list [expr {double([$north_west xMax]) / $units}] [expr {double([$north_east xMin]) / $units}]]
set south_channel [list [expr {double([$south_west xMax]) / $units}] [expr {double([$south_east xMin]) / $units}]]
set band [list [expr {double([$south_west yMax]) / $units + $halo}] [expr {double([$north_west yMin]) / $units - $halo}]]

# Sort the ports by edge
proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set north [ports_matching $block {ring_clk core_rst_n}]
set west [ports_matching $block {conv_data* conv_valid scan_in* scan_en test_mode}]
set east [ports_matching $block {framer_* scan_out*}]
set south [ports_matching $block {ring_rst_n ring_node_id* ring_in_* ring_out_*}]
set edged [concat core_clk $north $west $east $south]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $edged} {
        error "pins.tcl: the port [$bterm getName] has no edge"
    }
}

# Centre the clock pin
# It then reaches the band centre down the channel, the same way from all four partitions' clock pins.
set clock_x [expr {([lindex $north_channel 0] + [lindex $north_channel 1]) / 2}]
place_pin -pin_name core_clk -layer Metal2 -location [list $clock_x [expr {double([$die yMax]) / $units}]] \
    -force_to_die_boundary

# Constrain the other pins
# The north and south pins enter the channels, which carry only the clock, reset and ring wires to the band. The
# west and east pins face the band, where the converter input and the framer's registers sit.
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" {*}$north_channel]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" {*}$south_channel]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" {*}$band]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" {*}$band]
puts [format "pins.tcl: %d north, %d west, %d east, %d south; core_clk at x %.2f" \
    [expr {[llength $north] + 1}] [llength $west] [llength $east] [llength $south] $clock_x]
