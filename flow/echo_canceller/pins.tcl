# Top-level pins

set block [ord::get_db_block]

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

# Place every pin where release 1.0 put it
# The chip's integration takes the top's pin map from the hand-off, so each pin stays at the centre and on the
# layer that pins.csv gives. The IO placer would place them afresh from each netlist's placement, within the
# regions that release 1.0 gave each edge.
set map [open [file join [file dirname [info script]] pins.csv]]
set header {}
set placed {}
while {[gets $map line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        continue
    }
    set row [dict create]
    foreach key $header value $fields { dict set row $key $value }
    set name [dict get $row port]
    if {[dict get $row index] ne ""} {
        set name "$name\[[dict get $row index]\]"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins.tcl: the pin map names $name, which the netlist lacks"
    }
    place_pin -pin_name $name -layer [dict get $row layer] \
        -location [list [dict get $row x_um] [dict get $row y_um]] -force_to_die_boundary
    lappend placed $name
}
close $map
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "pins.tcl: the port [$bterm getName] is not in the pin map"
    }
}
puts [format "pins.tcl: %d north, %d west, %d east, %d south, %d placed from the pin map" \
    [expr {[llength $north] + 1}] [llength $west] [llength $east] [llength $south] [llength $placed]]
