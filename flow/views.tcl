# Block views of the routed layout

# Writes one corner's timing view of a routed block, and its LEF with the slow view. Run once for each corner in a
# session of its own, because with several corners loaded every view gets the slow corner's clock-to-output.
foreach name {VIEWS_CORNER VIEWS_LIBRARIES VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "views.tcl: $name is not set" }
}
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)

# Read the corner's libraries, macros' views among them
foreach library $::env(VIEWS_LIBRARIES) {
    read_liberty $library
}

# Read the routed block with its extracted wires
read_db $::env(VIEWS_ODB)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# Write the timing view, and the LEF once
write_timing_model $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "views.tcl: wrote the $corner view of $design"
