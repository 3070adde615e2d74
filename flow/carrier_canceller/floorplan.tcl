# Partition floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Report the outline that the flow sized from the netlist
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
puts [format "floorplan.tcl: cells %.0f um2 and SRAMs %.0f um2 in a core of %.2f x %.2f um (%.1f%%)" \
    $cell_area $sram_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts [format "floorplan.tcl: die %.3f %.3f %.3f %.3f, core %.3f %.3f %.3f %.3f" \
    {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                        [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $units}}]]

# Make tracks on the cells' grid
# The platform's own tracks miss the site width and row height, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the SRAMs side by side on the north edge, pins facing south
# Each macro sits flush with the core's top edge, its bottom on a row boundary, and the pair is centred.
set halo 10.0
set gap 20.0
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $units}]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $units}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $units}]
set pair_width [expr {[llength $srams] * $sram_width + ([llength $srams] - 1) * $gap}]
if {$pair_width + 2 * $halo > $core_width} {
    error "floorplan.tcl: the SRAMs need [expr {$pair_width + 2 * $halo}] um of the core's $core_width um"
}
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set rows_below [expr {int(floor(($core_top - $sram_height - $core_bottom) / $row_height))}]
set y [expr {$core_bottom + $rows_below * $row_height}]
set x [expr {$core_left + round(($core_width - $pair_width) / 2 / $site_width) * $site_width}]
foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $sram_width + $gap}]
}

# Keep cells out of the halo and the gap
set margin [expr {round($halo * $units)}]
set low_x [expr {[[[lindex $srams 0] getBBox] xMin] - $margin}]
set high_x [expr {[[[lindex $srams end] getBBox] xMax] + $margin}]
set low_y [expr {[[[lindex $srams 0] getBBox] yMin] - $margin}]
odb::dbBlockage_create $block $low_x $low_y $high_x [$core yMax]
foreach sram $srams {
    set box [$sram getBBox]
    puts [format "floorplan.tcl: %s at %.3f %.3f %s" [$sram getName] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [$sram getOrient]]
}
