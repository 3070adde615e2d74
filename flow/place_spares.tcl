# Spare cells added and placed

# The groups join the design after global placement, so that the placer sees the synthesized netlist alone and the
# spares move no logic but their neighbours. Each group goes to its point as a block of three rows, and the
# legalization that follows puts its cells on the sites around the point. The grid's groups stand at SPARE_GRID columns by rows over the core
# between the obstacles along its north and south edges. Each row's points are spread evenly over the parts of the
# row that no obstacle covers, and every second row moves by SPARE_STAGGER of a column's pitch. The other groups
# stand at the middle of the cells whose names begin with one of their prefixes. A group that would overlap a
# blockage, a fence or a macro takes the nearest place clear of them all.
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set obstacles [spare_obstacles $block]
set groups [spare_groups]
set block_width [expr {50 * $site_width}]
set block_height [expr {3 * $row_height}]

# Add the groups, join them to the supply nets and keep them
# The supply rules of the floorplan are applied again, since new cells do not take them. Every spare cell and tie
# net is dont_touch, so that neither the removal of unloaded cells, the buffer repairs nor the resizer takes or
# changes them.
add_spare_groups place_spares.tcl
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# Check that the design holds each group of the plan whole, and no other spare
set census [spare_census $block]
set planned [lmap {group prefixes} $groups {set group}]
foreach group [dict keys [dict get $census groups]] {
    if {$group ni $planned} {
        error "place_spares.tcl: $group is in the design but not in the plan"
    }
}
foreach group $planned {
    set count [expr {[dict exists $census groups $group] ? [llength [dict get $census groups $group]] : 0}]
    if {$count != [llength $spare_cells] / 3} {
        error "place_spares.tcl: $group has $count of its [expr {[llength $spare_cells] / 3}] cells"
    }
}

# Find the nearest centre to a point for a block clear of every obstacle, on rings of 2 um steps
proc clear_spot {x y core obstacles width height units} {
    set step [expr {2 * $units}]
    for {set ring 0} {$ring <= 400} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set cx [expr {$x + $dx * $step}]
                set cy [expr {$y + $dy * $step}]
                set box [list [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] [expr {$cx + $width / 2}] \
                    [expr {$cy + $height / 2}]]
                if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin] ||
                        [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
                    continue
                }
                if {[spare_blocked $box $obstacles]} {
                    continue
                }
                set distance [expr {hypot($dx, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $cx $cy]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    error "place_spares.tcl: no clear place for a spare group within 800 um of [expr {double($x) / $units}]\
        [expr {double($y) / $units}]"
}

# Find the grid's band: the core less the obstacles that reach its north or south edge
set band_low [$core yMin]
set band_high [$core yMax]
foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$top >= [$core yMax] && $bottom > [$core yMin]} {
        set band_high [expr {min($band_high, $bottom)}]
    }
    if {$bottom <= [$core yMin] && $top < [$core yMax]} {
        set band_low [expr {max($band_low, $top)}]
    }
}

# Set the grid's points, row by row over the free parts of each row
lassign $::env(SPARE_GRID) columns rows
set stagger [expr {[info exists ::env(SPARE_STAGGER)] ? $::env(SPARE_STAGGER) : 0.0}]
set targets {}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {round($band_low + ($row + 0.5) * ($band_high - $band_low) / $rows)}]
    set free [list [list [$core xMin] [$core xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle left bottom right top
        if {$bottom >= $y + $block_height / 2 || $top <= $y - $block_height / 2} {
            continue
        }
        set cut {}
        foreach part $free {
            lassign $part low high
            if {$left > $low} {
                lappend cut [list $low [expr {min($high, $left)}]]
            }
            if {$right < $high} {
                lappend cut [list [expr {max($low, $right)}] $high]
            }
        }
        set free [lmap part $cut {expr {[lindex $part 1] - [lindex $part 0] >= $block_width ? $part : [continue]}}]
    }

    # Lay the points along the centres that a block can take, as if the free parts were joined end to end
    set parts [lmap part [lsort -integer -index 0 $free] {
        list [expr {[lindex $part 0] + $block_width / 2}] [expr {[lindex $part 1] - $block_width / 2}]
    }]
    set length [tcl::mathop::+ 0 {*}[lmap part $parts {expr {[lindex $part 1] - [lindex $part 0]}}]]
    set shift [expr {($row % 2 ? 0.5 : -0.5) * $stagger}]
    for {set column 0} {$column < $columns} {incr column} {
        set along [expr {($column + 0.5 + $shift) / $columns * $length}]
        foreach part $parts {
            lassign $part low high
            if {$along <= $high - $low} {
                break
            }
            set along [expr {$along - ($high - $low)}]
        }
        lappend targets [list [expr {round($low + $along)}] $y]
    }
}

# Add the middle of each other group's cells
foreach {group prefixes} [lrange $groups [expr {2 * $columns * $rows}] end] {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set box [$inst getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "place_spares.tcl: no cell begins with [join $prefixes { or }] for $group"
    }
    lappend targets [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Place each group's block at its clear spot, on the rows' sites and orientations
# Each placed block joins the obstacles, with a row and 5 um around it, so that two groups never share a place.
set orients {}
foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach {group prefixes} $groups target $targets {
    lassign $target x y
    lassign [clear_spot $x $y $core $obstacles $block_width $block_height $units] centre_x centre_y
    set left [expr {[$core xMin] + round(($centre_x - $block_width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    set bottom [expr {[$core yMin] + round(($centre_y - $block_height / 2 - [$core yMin]) / double($row_height)) * $row_height}]
    set cursor $left
    set line 0
    foreach {cell master inputs} $spare_cells {
        set inst [$block findInst ${group}_$cell]
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left + $block_width} {
            set cursor $left
            incr line
        }
        set y [expr {$bottom + $line * $row_height}]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }
    lappend obstacles [list [expr {$left - 5 * $units}] [expr {$bottom - $row_height}] [expr {$left + $block_width + 5 * $units}] \
        [expr {$bottom + $block_height + $row_height}]]
    puts [format "place_spares.tcl: %s %s at %.1f %.1f, %.1f um from its point" $group \
        [expr {[llength $prefixes] ? "beside [join $prefixes ,]" : "on the grid"}] \
        [expr {double($centre_x) / $units}] [expr {double($centre_y) / $units}] \
        [expr {hypot($centre_x - [lindex $target 0], $centre_y - [lindex $target 1]) / $units}]]
}
report_spares $block place_spares.tcl
