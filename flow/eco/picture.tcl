# Picture of the change on the routed top

foreach name {PICTURE_LEFS PICTURE_DEF PICTURE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "picture.tcl: $name is not set" }
}
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show cells and signal wires, and mark the change's cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set block [ord::get_db_block]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [string match {u_top_registers.status\\\[5\\\]*} $name]} { lappend changed $inst }
}
if {![llength $changed]} { error "picture.tcl: no cell of the change found" }
gui::clear_highlights -1
foreach inst $changed { gui::highlight_inst [$inst getName] 0 }

# Save the region of the change with a margin
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {40 * $units}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $units}}]
save_image -area $area -width 1400 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} { error "picture.tcl: no picture was written to $::env(PICTURE)" }
puts "picture.tcl: [llength $changed] cells of the change in the area $area um, written to $::env(PICTURE)"
