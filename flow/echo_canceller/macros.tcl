# Top-level macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $units)}]
set channel [expr {round($::env(CHANNEL_WIDTH) * $units)}]
set sram_gap [expr {round($::env(SRAM_GAP) * $units)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the macros
set partitions [lmap index {0 1 2 3} {$block findInst u_partition$index}]
if {"NULL" in $partitions} {
    error "macros.tcl: u_partition0 to u_partition3 are not all in the netlist"
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::env(SRAM)} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
    error "macros.tcl: expected 2 instances of $::env(SRAM), found [llength $srams]"
}

# Check the pin edges
# R0 then turns them south and MX north, which is what the rows below rely on.
foreach master [list [[lindex $partitions 0] getMaster] [[lindex $srams 0] getMaster]] {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$mterm getBBox] yMin] != 0} {
            error "macros.tcl: pin [$mterm getName] of [$master getName] is not on the south edge"
        }
    }
}

# Place the partitions
# P0 and P1 in the north row keep R0, so their pin edge faces south. P2 and P3 in the south row are mirrored (MX),
# so theirs faces north. Both rows are flush with the core's edges and the band lies between them.
set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set partition_height [[[lindex $partitions 0] getMaster] getHeight]
set west [$core xMin]
set east [expr {$west + $partition_width + $channel}]
set north [expr {[$core yMax] - $partition_height}]
set south [$core yMin]
foreach inst $partitions x [list $west $east $west $east] y [list $north $north $south $south] \
        orient {R0 R0 MX MX} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Stack the SRAMs
# The upper SRAM keeps R0 and the lower one is mirrored (MX), so both pin edges face the estimator in the gap.
set band_low [expr {$south + $partition_height}]
set band_high $north
set centre_x [expr {$west + $partition_width + $channel / 2}]
set centre_y [expr {($band_low + $band_high) / 2}]
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set sram_x [expr {$centre_x - ($sram_width / 2 / $site_width) * $site_width}]
foreach inst $srams y [list [expr {$centre_y + $sram_gap / 2}] [expr {$centre_y - $sram_gap / 2 - $sram_height}]] \
        orient {R0 MX} {
    $inst setOrient $orient
    $inst setLocation $sram_x $y
    $inst setPlacementStatus FIRM
}

# Block the halos and channels
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set channel_west [expr {$west + $partition_width}]
odb::dbBlockage_create $block $channel_west $band_high $east [$core yMax]
odb::dbBlockage_create $block $channel_west [$core yMin] $east $band_low

# Fence cells into a box
proc fence {block name members left bottom right top} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        $group addInst $member
    }
    set units [$block getDbUnitsPerMicron]
    puts [format "macros.tcl: %d cells fenced in %s at %.3f %.3f to %.3f %.3f" [llength $members] $name \
        {*}[lmap value [list $left $bottom $right $top] {expr {double($value) / $units}}]]
}

# Fence the partition ports
# Left alone, the placer pulls them hundreds of microns toward the estimator and the interleaver, while the
# partition's port budget counts on a top register next to each pin. The fence takes the cells on the partition's
# own signal nets, leaving out nets shared with other partitions or ports (clock, reset, scan).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $partitions {
    set members {}
    set pin_low [$core xMax]
    set pin_high [$core xMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set neighbours [lmap other [$net getITerms] {$other getInst}]
        if {[llength [lsearch -all -inline -exact [lmap other $neighbours {[$other getMaster] isBlock}] 1]] > 1} {
            continue
        }
        set pin_low [expr {min($pin_low, [[$iterm getBBox] xMin])}]
        set pin_high [expr {max($pin_high, [[$iterm getBBox] xMax])}]
        foreach other $neighbours {
            if {![[$other getMaster] isBlock]} {
                lappend members $other
            }
        }
    }
    set members [lsort -unique $members]
    set area 0
    foreach member $members {
        set area [expr {$area + double([[$member getMaster] getWidth]) * [[$member getMaster] getHeight]}]
    }

    # Size the fence
    set left [expr {max([$core xMin], $pin_low - $halo)}]
    set right [expr {min([$core xMax], $pin_high + $halo)}]
    set rows [expr {max(4, int(ceil($area / 0.33 / ($right - $left) / $row_height)))}]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set top [expr {[$box yMin] - $halo}]
        set bottom [expr {$top - $rows * $row_height}]
    } else {
        set bottom [expr {[$box yMax] + $halo}]
        set top [expr {$bottom + $rows * $row_height}]
    }
    fence $block ports_[$inst getName] $members $left $bottom $right $top
}

# Fence the framer ports
# The framer leaves 2.72 ns inside the top, yet with ideal clocks the placer leaves these registers some 250 um
# from their pins. The fence is six rows wide and spans the band between the partitions' halos.
set members {}
foreach bterm [$block getBTerms] {
    if {[string match framer_* [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
            lappend members [$iterm getInst]
        }
    }
}
fence $block ports_framer [lsort -unique $members] [expr {[$core xMax] - 6 * $row_height}] \
    [expr {$band_low + $halo}] [$core xMax] [expr {$band_high - $halo}]

# Report the placement
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    puts [format "macros.tcl: %-28s %-3s at %9.3f %9.3f to %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]]
}
puts [format "macros.tcl: band %.3f to %.3f, centre %.3f %.3f" [expr {double($band_low) / $units}] \
    [expr {double($band_high) / $units}] [expr {double($centre_x) / $units}] [expr {double($centre_y) / $units}]]
