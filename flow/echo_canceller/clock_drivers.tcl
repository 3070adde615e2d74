# Drivers of the partitions' clock pins

# Feed each partition's clock pin through two buffers of its own, kept through the tree and repair
# The pin loads 0.23 pF, which a tree of sg13g2_buf_2 drives with 0.48 ns of slew at the typical corner, against
# the sign-off's 150 ps at macro clock pins. Such a tree also takes 1.2 ns from the band's top to a partition's pin,
# and the top's registers are balanced 1.8 ns behind that pin, so scan_en's path into the ring domain, which
# counts their mean arrival, fails by 0.5 ns. A feed buffer at the band's top, where the clock comes down the
# north channel, drives the wire to a driver in the port fence next to the pin. The tree takes the feed's input
# as a sink, with both buffers and the partition's own latency behind it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_west [[$block findInst u_partition0] getBBox]
set north_east [[$block findInst u_partition1] getBBox]
set feed_x [expr {double([$north_west xMax] + [$north_east xMin]) / 2 / $units}]
set north_fence [lindex [[[$block findGroup ports_u_partition0] getRegion] getBoundaries] 0]
set feed_y [expr {double([$north_fence yMax] - 2 * $row_height) / $units}]

# Put a buffer in front of a pin
proc drive_pin {pin name x y} {
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    lappend ::clock_buffers $buffer
    return [get_full_name $buffer]
}
set ::clock_buffers {}

foreach index {0 1 2 3} {
    set inst [$block findInst u_partition$index]
    set pin [$inst findITerm core_clk]
    set group [$block findGroup ports_u_partition$index]
    if {$pin eq "NULL" || $group eq "NULL"} {
        error "clock_drivers.tcl: u_partition$index has no core_clk pin or no port fence"
    }

    # Place the driver in the port fence, in the row next to the pin
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set box [$pin getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    if {[$inst getOrient] eq "R0"} {
        set y [expr {double([$fence yMax] - $row_height) / $units}]
    } else {
        set y [expr {double([$fence yMin]) / $units}]
    }
    set driver [drive_pin u_partition$index/core_clk partition${index}_clock_driver $x $y]
    $group addInst [$block findInst $driver]

    # Feed the driver from the band's top centre
    set feed [drive_pin $driver/A partition${index}_clock_feed $feed_x $feed_y]
    puts [format "clock_drivers.tcl: u_partition%d/core_clk from %s at %.2f %.2f, fed by %s at %.2f %.2f" $index \
        $driver $x $y $feed $feed_x $feed_y]
}

# Keep them through the tree and repair
set_dont_touch $::clock_buffers
