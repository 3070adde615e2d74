# Metal-only change on the routed top

foreach name {METAL_ECO_LIBRARIES METAL_ECO_ODB METAL_ECO_SDC METAL_ECO_OUT PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "metal_eco.tcl: $name is not set" }
}

# Read the routed release with the slow libraries
foreach library $::env(METAL_ECO_LIBRARIES) { read_liberty $library }
read_db $::env(METAL_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(METAL_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Note every cell's master and place, and every net's wiring, to compare after the route
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}
proc net_wiring {block} {
    set wiring {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        set entries {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire length]} {incr index} {
                lappend entries [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set wiring [$net getName] $entries
    }
    return $wiring
}
set places_before [cell_places $block]
set wiring_before [net_wiring $block]
puts "metal_eco.tcl: [dict size $places_before] cells and [dict size $wiring_before] nets read"

# Pick the net and the spare pair
# The enable of the peak finder's absolute_valid register leaves 6.97 ns of setup at the slow corner on the
# release's extracted wires, and its AND gate and register lie 12 um from spare group 8, beside the estimator's
# sequencer. Two inverters in a row keep the register's next state as it was.
set net_name _09245_
set load_cell {u_estimator.u_peak.absolute_valid$_DFF_PP0_}
set load_pin D
set spares {spare_g08_inv_0 spare_g08_inv_1}
set net [$block findNet $net_name]
set load [[$block findInst $load_cell] findITerm $load_pin]
if {$net eq "NULL" || [$load getNet] ne $net} { error "metal_eco.tcl: $load_cell/$load_pin is not on $net_name" }
set inverters [lmap name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_inv_1"} { error "metal_eco.tcl: $name is no spare inverter" }
    if {[[$inst findITerm Y] getNet] ne "NULL"} { error "metal_eco.tcl: $name already drives a net" }
    set inst
}]

# Open the incremental session before the edits
global_route -start_incremental

# Take the spares off their tie and put them between the net's driver and its load
# The spares and their tie nets are dont_touch, which bars every connection, so each is freed for its edit and kept
# again after.
set touched [list $net_name]
set inverted [odb::dbNet_create $block metal_eco_inverted]
set restored [odb::dbNet_create $block metal_eco_restored]
foreach inst $inverters source [list $net $inverted] output [list $inverted $restored] {
    set input [$inst findITerm A]
    set tie [$input getNet]
    if {[lsearch -exact $touched [$tie getName]] < 0} { lappend touched [$tie getName] }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    $input connect $source
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    puts "metal_eco.tcl: [$inst getName] takes A off [$tie getName] onto [$source getName] and drives [$output getName]"
}
$load disconnect
$load connect $restored
lappend touched [$inverted getName] [$restored getName]
puts "metal_eco.tcl: $load_cell/$load_pin moves from $net_name to [$restored getName]"

# Remove the wires of every touched net and route them again
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Route the touched nets in detail and count what is left
# METAL_ECO_ROUTE_ARGS holds the router's own options: its antenna cure must add no diode, which would be a new cell
# on the base layers.
set route_args [expr {[info exists ::env(METAL_ECO_ROUTE_ARGS)] ? $::env(METAL_ECO_ROUTE_ARGS) : ""}]
with_output_to_variable route_log {
    detailed_route -output_drc $::env(METAL_ECO_OUT)/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
}
puts $route_log
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
if {![llength $counts]} { error "metal_eco.tcl: the router gave no violation count" }
set violations [lindex $counts end]
set unrouted [expr {![design_is_routed]}]
set antennas [check_antennas]
puts "metal_eco.tcl: $violations routing violations and $antennas antenna violations left,\
    [expr {$unrouted ? "with" : "no"}] unrouted nets"

# Check that every cell kept its master and place
set places_after [cell_places $block]
set moved {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} { lappend moved $name }
}
puts "metal_eco.tcl: [llength $moved] cells moved, resized or removed, [expr {[dict size $places_after] - [dict size $places_before]}] added"

# List the nets whose wires changed
set wiring_after [net_wiring $block]
set rerouted {}
dict for {name entries} $wiring_after {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $entries} { lappend rerouted $name }
}
set others [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]
set channel [open $::env(METAL_ECO_OUT)/rerouted_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
puts "metal_eco.tcl: [llength $rerouted] nets rerouted, [llength $touched] touched by the change and\
    [llength $others] others[expr {[llength $others] ? " such as [lindex $others 0]" : ""}]"

# Write the routed database as the flow's filled stage
write_db $::env(METAL_ECO_OUT)/6_1_fill.odb
puts "metal_eco.tcl: wrote $::env(METAL_ECO_OUT)/6_1_fill.odb"
if {[llength $moved] || [dict size $places_after] != [dict size $places_before] || $violations || $unrouted || $antennas} {
    error "metal_eco.tcl: the change is not metal-only or not routed clean"
}
