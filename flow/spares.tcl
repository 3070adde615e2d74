# Spare cells

# Cells of one group and the inputs that its low ties drive
# The 21 tied inputs are shared out in this order over the three low ties, 7 each, within the library's fan-out
# limit of 8, and the high tie holds the flip-flop's reset off. The flip-flop's clock pin is tied low with its D,
# so it is no clock sink and stays out of the scan chains.
set spare_cells {
    nand2_0  sg13g2_nand2_1  {A B}
    nand2_1  sg13g2_nand2_1  {A B}
    nor2_0   sg13g2_nor2_1   {A B}
    nor2_1   sg13g2_nor2_1   {A B}
    inv_0    sg13g2_inv_1    {A}
    inv_1    sg13g2_inv_1    {A}
    mux2_0   sg13g2_mux2_1   {A0 A1 S}
    a21oi_0  sg13g2_a21oi_1  {A1 A2 B1}
    xor2_0   sg13g2_xor2_1   {A B}
    buf_0    sg13g2_buf_2    {A}
    dfrbpq_0 sg13g2_dfrbpq_1 {D CLK}
    tielo_0  sg13g2_tielo    {}
    tielo_1  sg13g2_tielo    {}
    tielo_2  sg13g2_tielo    {}
    tiehi_0  sg13g2_tiehi    {}
}
set spare_tie_limit 8

# Groups of the level as name and name prefixes of the cells that it sits beside
# The grid's groups come first, spare_g00 and on, then one for each entry of SPARE_BESIDE, a list of prefixes
# joined by commas.
proc spare_groups {} {
    lassign $::env(SPARE_GRID) columns rows
    set groups {}
    for {set index 0} {$index < $columns * $rows} {incr index} {
        lappend groups [format spare_g%02d $index] {}
    }
    foreach entry $::env(SPARE_BESIDE) {
        lappend groups [format spare_g%02d [expr {[llength $groups] / 2}]] [split $entry ,]
    }
    return $groups
}

# Add every group of the level with its ties, and return the number of groups
# The netlist step and the layout both call this, so that the layout's spares are those of the netlist that the
# sign-off compares with. The cell table is taken from the caller, which sourced this file, in a hook perhaps
# inside a proc.
proc add_spare_groups {label} {
    upvar 1 spare_cells spare_cells spare_tie_limit spare_tie_limit
    if {[llength [get_cells -quiet spare_*]]} {
        error "$label: the design already holds spare cells"
    }
    set tied [llength [concat {*}[lmap {cell master inputs} $spare_cells {set inputs}]]]
    set per_tie [expr {($tied + 2) / 3}]
    if {$per_tie > $spare_tie_limit} {
        error "$label: $tied tied inputs are more than three low ties can drive"
    }
    set groups [spare_groups]
    foreach {group prefixes} $groups {
        foreach {cell master inputs} $spare_cells {
            make_instance ${group}_$cell $master
        }
        foreach tie {0 1 2} {
            make_net ${group}_low_$tie
            connect_pin ${group}_low_$tie ${group}_tielo_$tie/L_LO
        }
        make_net ${group}_high
        connect_pin ${group}_high ${group}_tiehi_0/L_HI

        # Share the tied inputs out over the low ties in order
        set loads 0
        foreach {cell master inputs} $spare_cells {
            foreach input $inputs {
                connect_pin ${group}_low_[expr {$loads / $per_tie}] ${group}_$cell/$input
                incr loads
            }
        }
        connect_pin ${group}_high ${group}_dfrbpq_0/RESET_B
    }
    return [expr {[llength $groups] / 2}]
}

# Boxes that no spare may overlap: placement blockages (keep-outs, halos and channels), fences and macros
proc spare_obstacles {block} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Whether a box overlaps any of the obstacles
proc spare_blocked {box obstacles} {
    lassign $box left bottom right top
    foreach obstacle $obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {$left < $x2 && $x1 < $right && $bottom < $y2 && $y1 < $top} {
            return 1
        }
    }
    return 0
}

# Count the spare cells of a block by master and by group, and give each group's centre and reach in microns
# Returns a dict: masters (master to count), groups (group to its cells), centres (group to x y) and reach (group
# to the largest distance of a cell's centre from the group's centre).
proc spare_census {block} {
    set units [$block getDbUnitsPerMicron]
    set masters {}
    set groups {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
            continue
        }
        dict incr masters [[$inst getMaster] getName]
        dict lappend groups $group $inst
    }
    set centres {}
    set reach {}
    dict for {group insts} $groups {
        set points [lmap inst $insts {
            set box [$inst getBBox]
            list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set centres $group [list $x $y]
        dict set reach $group [tcl::mathfunc::max {*}[lmap point $points {
            expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}
        }]]
    }
    return [dict create masters $masters groups $groups centres $centres reach $reach]
}

# Report the spare cells by master and, once they are placed, each group's place and the spread of the groups
# Each line starts with the caller's label. The spread is the distance from each group to its nearest neighbour.
proc report_spares {block label {places 1}} {
    set census [spare_census $block]
    set masters [dict get $census masters]
    set centres [dict get $census centres]
    set total [tcl::mathop::+ 0 {*}[dict values $masters]]
    puts "$label: [dict size $centres] spare groups, $total spare cells"
    foreach master [lsort [dict keys $masters]] {
        puts [format "%s:   %-18s %4d" $label $master [dict get $masters $master]]
    }
    if {!$places} {
        return $census
    }
    set nearest {}
    foreach group [lsort [dict keys $centres]] {
        lassign [dict get $centres $group] x y
        set distance Inf
        dict for {other centre} $centres {
            if {$other ne $group} {
                set distance [expr {min($distance, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
            }
        }
        lappend nearest $distance
        puts [format "%s:   %s at %8.1f %8.1f, %2d cells within %5.1f um, nearest group %7.1f um away" $label $group \
            $x $y [llength [dict get $census groups $group]] [dict get $census reach $group] $distance]
    }
    if {[llength $nearest] > 1} {
        puts [format "%s: groups %.1f to %.1f um from their nearest neighbour" $label \
            [tcl::mathfunc::min {*}$nearest] [tcl::mathfunc::max {*}$nearest]]
    }
    return $census
}

# Mark the spare cells in a layout picture, name each group above it, and report them
# The marks and names need the GUI's commands, which openroad has with -gui.
proc show_spares {block label} {
    set census [report_spares $block $label]
    dict for {group insts} [dict get $census groups] {
        foreach inst $insts {
            gui::highlight_inst [$inst getName] 3
        }
        lassign [dict get $census centres $group] x y
        gui::add_label $x [expr {$y + 10}] [string range $group 6 end]
    }
}
