# Picture of the placed top

# Read the layout as DEF
# The database of the place-and-route run is not readable here, so the picture starts from its DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Choose what to show
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Mark and count the spare cells
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. spares.tcl]
show_spares $block picture.tcl

# Save the whole die
# Offscreen, the window has no size to fit, so the area is given.
set die [lmap value [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] \
    [[$block getDieArea] yMax]] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
save_image -area $die -resolution [expr {([lindex $die 3] - [lindex $die 1]) / 1400}] $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
    error "picture.tcl: no picture was written to $::env(PICTURE)"
}
puts "picture.tcl: wrote $::env(PICTURE)"
