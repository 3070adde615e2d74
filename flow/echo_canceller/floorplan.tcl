# Top-level die

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Measure the macros and cells
set partition [[ord::get_db] findMaster carrier_canceller]
if {$partition eq "NULL"} {
    error "floorplan.tcl: the partition abstract carrier_canceller is not loaded"
}
set partition_width [expr {double([$partition getWidth]) / $units}]
set partition_height [expr {double([$partition getHeight]) / $units}]
set partition_count 0
set sram_count 0
set sram_area 0.0
set sram_height 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    if {$master eq $partition} {
        incr partition_count
    } elseif {[$master isBlock]} {
        incr sram_count
        set sram_area [expr {$sram_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
        set sram_height [expr {max($sram_height, $height)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
if {$partition_count != 4 || $sram_count != 2} {
    error "floorplan.tcl: expected 4 partitions and 2 SRAMs, found $partition_count and $sram_count"
}

# Size the die
# The core is two partitions and a channel wide. The band holds the top's own cells at BAND_UTILIZATION beside the
# SRAMs and their halos, plus the partitions' halos along both rows. It is never lower than the SRAM stack with
# SRAM_GAP between the macros and half of it above and below, where the partitions' port registers sit.
set core_width [expr {ceil((2 * $partition_width + $::env(CHANNEL_WIDTH)) / $site_width) * $site_width}]
set band_for_cells [expr {($cell_area / $::env(BAND_UTILIZATION) + $sram_area) / $core_width + 2 * $halo}]
set band_for_srams [expr {$sram_count * $sram_height + 2 * $::env(SRAM_GAP)}]
set band [expr {ceil(max($band_for_cells, $band_for_srams) / $row_height) * $row_height}]
set core_height [expr {ceil((2 * $partition_height + $band) / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan.tcl: partition %.2f x %.2f um, band cells %.0f um2, SRAMs with halos %.0f um2" \
    $partition_width $partition_height $cell_area $sram_area]
puts [format "floorplan.tcl: band %.2f um (%.2f for the cells, %.2f for the SRAM stack)" \
    $band $band_for_cells $band_for_srams]
puts [format "floorplan.tcl: die %.2f x %.2f um, core %s" $die_width $die_height $::env(CORE_AREA)]
