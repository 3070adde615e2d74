# Cell density beside the estimator SRAMs

foreach name {DENSITY_ODB DENSITY_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "band_density.tcl: $name is not set" }
}
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set margin [expr {round($::env(DENSITY_MARGIN) * $units)}]

# Find the window: the estimator SRAMs' bounding box, widened by the margin within the core
set srams {}
foreach inst [$block getInsts] {
    if {[string match "*u_estimator*u_macro" [$inst getName]]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} { error "band_density.tcl: found [llength $srams] estimator SRAMs, not 2" }
set core [$block getCoreArea]
set x0 [$core xMax]
set y0 [$core yMax]
set x1 [$core xMin]
set y1 [$core yMin]
foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set x0 [expr {max([$core xMin], $x0 - $margin)}]
set x1 [expr {min([$core xMax], $x1 + $margin)}]

# Sum the standard cells whose centre lies in the window, and the area that macros and partitions leave
set cells 0
set flops 0
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set ox0 [expr {max($x0, [$box xMin])}]
        set ox1 [expr {min($x1, [$box xMax])}]
        set oy0 [expr {max($y0, [$box yMin])}]
        set oy1 [expr {min($y1, [$box yMax])}]
        if {$ox1 > $ox0 && $oy1 > $oy0} {
            set blocked [expr {$blocked + double($ox1 - $ox0) * ($oy1 - $oy0)}]
        }
        continue
    }
    if {[$master getType] ne "CORE"} { continue }
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} { continue }
    incr cells
    if {[$master isSequential]} { incr flops }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set window [expr {double($x1 - $x0) * ($y1 - $y0)}]
set free [expr {$window - $blocked}]
set scale [expr {double($units) * $units}]
puts [format "band_density.tcl: window %.1f %.1f to %.1f %.1f um, free %.0f um2" \
    [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
    [expr {$free / $scale}]]
puts [format "band_density.tcl: %d cells, %d flip-flops, %.0f um2, density %.1f%%" \
    $cells $flops [expr {$cell_area / $scale}] [expr {100.0 * $cell_area / $free}]]
