# Top-level scan chains

# Swaps every flip-flop of the placed top but the spares for its scan twin in place, and stitches four chains by
# location. The ring-domain flip-flops end chain 3 behind a lockup latch, which holds the last core flip-flop's
# output for the low half of the core clock. Runs after global placement, so that the legalization that follows
# makes room for the larger cells. Chain 3 ends at the ring-domain register that SCAN_CHAIN_END names, whatever the
# placement, so that the crossing entry for scan_out[3] holds for every layout.
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set chain_end $::env(SCAN_CHAIN_END)

# Give the scan cells a scan enable net of their own
# A buffer behind the port's buffer drives it, so that the partitions' scan_en pins, whose budget leaves the
# top little time, stay on a light net.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan.tcl: scan_en has no port buffer of its own"
}
set port_buffer [[lindex $port_loads 0] getInst]
set scan_enable [odb::dbNet_create $block scan_enable_cells]
set enable_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_enable_cells_buffer]
$enable_buffer setLocation {*}[$port_buffer getLocation]
$enable_buffer setPlacementStatus PLACED
[$enable_buffer findITerm A] connect [[$port_buffer findITerm X] getNet]
[$enable_buffer findITerm X] connect $scan_enable

# Find the flip-flops of each clock
# The names are compared without the escapes that the timer and the database put before brackets. Flip-flops whose
# names begin with spare_ are the spares, which stay plain and outside the chains with their clock pins tied low.
set ring_names [lmap cell [all_registers -clock ring_clk -edge_triggered -cells] {string map {\\ {}} [get_full_name $cell]}]
set core_flops {}
set ring_flops {}
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[string map {\\ {}} [$inst getName]] in $ring_names} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}
if {[llength $ring_flops] != [llength $ring_names]} {
    error "scan.tcl: [llength $ring_names] ring_clk registers, but [llength $ring_flops] of them are flip-flops"
}

# Swap each flip-flop for the scan cell of the same drive under the same name, place and fence
# SCE joins scan_en, and SCD is joined below.
proc scan_twin {db block inst scan_enable} {
    set name [$inst getName]
    set drive [lindex [split [[$inst getMaster] getName] _] end]
    set master [$db findMaster sg13g2_sdfrbpq_$drive]
    if {$master eq "NULL"} {
        error "scan.tcl: $name ([[$inst getMaster] getName]) has no scan twin"
    }
    set twin [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    if {[[$twin findITerm Q] getNet] eq "NULL"} {
        [$twin findITerm Q] connect [odb::dbNet_create $block "${name}__q"]
    }
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $twin rename $name
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    return $twin
}
set core_flops [lmap inst $core_flops {scan_twin $db $block $inst $scan_enable}]
set ring_flops [lmap inst $ring_flops {scan_twin $db $block $inst $scan_enable}]
puts "scan.tcl: swapped [llength $core_flops] core_clk and [llength $ring_flops] ring_clk flip-flops for scan cells,\
    $spares spare flip-flops left out"

# Order a set of flip-flops through strips about 20 um high, snaking from west to east
proc snake {cells units} {
    set cells [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 1]}]]
    set bottom [lindex $cells 0 1]
    set top [lindex $cells end 1]
    set strips [expr {max(1, int(($top - $bottom) / (20.0 * $units)))}]
    if {$strips % 2 == 0} {
        incr strips
    }
    set height [expr {max(1.0, double($top - $bottom + 1) / $strips)}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set row {}
        foreach cell $cells {
            if {min($strips - 1, int(([lindex $cell 1] - $bottom) / $height)) == $strip} {
                lappend row [list [lindex $cell 0] [lindex [[lindex $cell 0] getLocation] 0]]
            }
        }
        set row [lsort -integer -index 1 $row]
        if {$strip % 2} {
            set row [lreverse $row]
        }
        lappend ordered {*}[lmap cell $row {lindex $cell 0}]
    }
    return $ordered
}

# Keep a chain from ending on the first stage of a synchronizer
proc safe_end {ordered} {
    if {[llength $ordered] > 1 && [string match *stage_first* [[lindex $ordered end] getName]]} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    return $ordered
}

# Join one cell's SCD to a net
proc join_scan_data {inst net} {
    if {$net eq "NULL"} {
        error "scan.tcl: no net to join to [$inst getName]"
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $net
}

# Put a buffer between a chain port and the chain, at the port
proc port_buffer {db block port inner} {
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${name}_buffer]
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set outer [$port getNet]
    if {[$port getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $outer
    }
}

# Split the core flip-flops into bands from south to north
# Chain 3 takes fewer of them, so that with the ring-domain flip-flops all four chains are about as long.
set units [$block getDbUnitsPerMicron]
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set per_chain [expr {int(ceil(double($total) / $chains))}]
set by_height [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 1]}]]
set tie_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $per_chain}]
    set last [expr {$chain == $chains - 1 ? [llength $by_height] - 1 : $first + $per_chain - 1}]
    set ordered [snake [lmap cell [lrange $by_height $first $last] {lindex $cell 0}] $units]

    # Join scan_in through its buffer and each flip-flop's SCD to the output before it
    set previous [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
    port_buffer $db $block [$block findBTerm "scan_in\[$chain\]"] $previous
    if {$chain < $chains - 1} {
        set ordered [safe_end $ordered]
    }
    foreach inst $ordered {
        join_scan_data $inst $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set count [llength $ordered]
    set last_cell [lindex $ordered end]

    # Append the ring-domain flip-flops to the last chain behind a lockup latch
    # The latch is open while the core clock of the last core flip-flop is low, and its reset is tied off.
    if {$chain == $chains - 1 && [llength $ring_flops]} {
        set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_latch]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
        set tie_net [odb::dbNet_create $block scan_lockup_reset]
        foreach cell [list $latch $tie] {
            $cell setLocation {*}[$last_cell getLocation]
            $cell setPlacementStatus PLACED
            if {[$last_cell getGroup] ne "NULL"} {
                [$last_cell getGroup] addInst $cell
            }
        }
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$last_cell findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set latch_output [odb::dbNet_create $block scan_lockup_q]
        [$latch findITerm Q] connect $latch_output
        set previous $latch_output
        set ring_order [snake $ring_flops $units]
        set end_index [lsearch -exact [lmap inst $ring_order {regsub {\$.*} [string map {\\ {}} [$inst getName]] {}}] $chain_end]
        if {$end_index < 0} {
            error "scan.tcl: SCAN_CHAIN_END $chain_end is no ring_clk flip-flop"
        }
        set end_cell [lindex $ring_order $end_index]
        set ring_order [concat [lreplace $ring_order $end_index $end_index] [list $end_cell]]
        foreach inst $ring_order {
            join_scan_data $inst $previous
            set previous [[$inst findITerm Q] getNet]
        }
        set count [expr {$count + [llength $ring_order]}]
        set last_cell [lindex $ring_order end]
        puts "scan.tcl: chain $chain crosses to ring_clk behind the lockup latch after [llength $ordered] flip-flops"
    }

    # Join the last output to scan_out through its buffer and remove the cells that tied it low
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_out_port\[$chain\]"]
    port_buffer $db $block $port $previous
    while {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
        set loads [lmap iterm [$constant getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads]} {
            break
        }
        set drivers [lmap iterm [$constant getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        odb::dbNet_destroy $constant
        set constant NULL
        foreach driver $drivers {
            set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
            odb::dbInst_destroy $driver
            incr tie_count
            if {[llength $inputs] == 1 && [lindex $inputs 0] ne "NULL"} {
                set constant [lindex $inputs 0]
            }
        }
    }
    puts "scan.tcl: chain $chain has $count cells from [[lindex $ordered 0] getName] to [$last_cell getName]"
}
puts "scan.tcl: removed $tie_count cells that tied the chain outputs low"
