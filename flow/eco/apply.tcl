# Functional change on the routed top

foreach name {ECO_LIBRARIES ECO_ODB ECO_SDC ECO_CHANGES ECO_OUT ECO_MAX_FANOUT FILL_CELLS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "apply.tcl: $name is not set" }
}

# Read the routed release with the slow libraries
foreach library $::env(ECO_LIBRARIES) { read_liberty $library }
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CHANGES)
puts "apply.tcl: [llength [dict get $changes added]] cells to add, [llength [dict get $changes reconnect]] pins to\
    reconnect and [llength [dict get $changes removed]] cells to remove"

# Hold every cell of the release in place
# Only fill cells may give way to the new cells. The statuses go back once the new cells are placed.
set held {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
    }
}
puts "apply.tcl: [expr {[llength $held] / 2}] cells held in place"

# Note the cells without loads before the change, which the sweep below leaves alone
proc unloaded_cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]]} { continue }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} { continue }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
        }
        if {$outputs && !$loaded} { lappend found [$inst getName] }
    }
    return $found
}
set unloaded_before [unloaded_cells $block]

# Open the session of incremental placement and routing before the edits
follow_edits

# Find the release's net of a pin by its driver, or by its name where the driver is gone
proc release_net {block spec} {
    set driver [dict get $spec driver]
    lassign $driver kind name
    if {$kind eq "PORT"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "apply.tcl: no port $name" }
        return [$bterm getNet]
    }
    set inst [$block findInst $kind]
    if {$inst ne "NULL"} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    set net [$block findNet [dict get $spec release_net]]
    if {$net eq "NULL"} { error "apply.tcl: neither the driver $kind/$name nor the net [dict get $spec release_net] is found" }
    return $net
}

# Escape the brackets of a name as the database holds them
proc stored_name {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# Create the new nets
set touched {}
foreach entry [dict get $changes new_nets] {
    set name [dict get $entry name]
    if {[$block findNet $name] ne "NULL"} { error "apply.tcl: net $name exists already" }
    odb::dbNet_create $block [stored_name $name]
}

# Add the new cells and join them to the new nets and to the release's
set added {}
set ties 0
foreach cell [dict get $changes added] {
    set name [dict get $cell name]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "apply.tcl: no cell [dict get $cell master]" }
    if {[$block findInst $name] ne "NULL"} { error "apply.tcl: cell $name exists already" }
    set inst [odb::dbInst_create $block $master [stored_name $name]]
    lappend added $inst
    dict for {pin spec} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "apply.tcl: $name has no pin $pin" }
        if {[dict exists $spec new_net]} {
            set net [$block findNet [dict get $spec new_net]]
        } elseif {[lindex [dict get $spec driver] 0] eq "CONST"} {
            set value [lindex [dict get $spec driver] 1]
            set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
                eco_tie_$ties]
            set net [odb::dbNet_create $block eco_tie_net_$ties]
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
            lappend added $tie
            incr ties
        } else {
            set net [release_net $block $spec]
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

# Move the changed sinks onto their new nets
foreach sink [dict get $changes reconnect] {
    set net [$block findNet [dict get $sink new_net]]
    if {$net eq "NULL"} { error "apply.tcl: no net [dict get $sink new_net]" }
    if {[dict exists $sink port]} {
        set bterm [$block findBTerm [dict get $sink port]]
        dict set touched [[$bterm getNet] getName] 1
        $bterm disconnect
        $bterm connect $net
    } else {
        set inst [$block findInst [dict get $sink instance]]
        if {$inst eq "NULL"} { error "apply.tcl: no cell [dict get $sink instance]" }
        set iterm [$inst findITerm [dict get $sink pin]]
        set old [$iterm getNet]
        if {$old ne "NULL"} { dict set touched [$old getName] 1 }
        $iterm disconnect
        $iterm connect $net
    }
    dict set touched [$net getName] 1
}

# Remove the cells that the change leaves without loads, and then whatever that leaves without loads
proc remove_cell {block inst touched_name} {
    upvar $touched_name touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
        dict set touched [$net getName] 1
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}
set removed 0
foreach name [dict get $changes removed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # The layout takes out the synthesized buffers ahead of placement, so the sweep finds what stands for them.
        puts "apply.tcl: $name is not in the layout; the sweep removes what the layout put in its place"
        continue
    }
    remove_cell $block $inst touched
    incr removed
}
set swept 0
while {1} {
    set dead {}
    foreach name [unloaded_cells $block] {
        if {$name ni $unloaded_before} { lappend dead $name }
    }
    if {![llength $dead]} { break }
    foreach name $dead {
        puts "apply.tcl: removed $name ([[[$block findInst $name] getMaster] getName]), left without loads"
        remove_cell $block [$block findInst $name] touched
        incr swept
    }
}

# Drop the nets that are left with no pins
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "apply.tcl: [llength $added] cells added, $removed removed by the change list and $swept by the sweep,\
    [dict size $touched] nets touched, $dropped dropped"

# Keep the new cells that the sweep left
set kept {}
foreach inst $added {
    if {![catch {$inst getName}]} { lappend kept $inst }
}
if {[llength $kept] != [llength $added]} {
    puts "apply.tcl: WARNING: [expr {[llength $added] - [llength $kept]}] new cells had no loads and were removed"
}
set added $kept

# Start each new cell next to the cells that it joins
# Only nets of a few pins pull: a clock, a reset or a wide select would draw every new cell to its centre. Cells
# that join only other new cells wait for them, and a few rounds then bring each cell to the centre of its
# neighbours' places.
set pulling_pins 16
proc neighbours_centre {block inst pulling_pins} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} { continue }
        if {[llength [$net getITerms]] > $pulling_pins} { continue }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} { continue }
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set waiting $added
while {[llength $waiting]} {
    set later {}
    foreach inst $waiting {
        set centre [neighbours_centre $block $inst $pulling_pins]
        if {$centre eq {}} { lappend later $inst; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {[llength $later] == [llength $waiting]} {
        # Cells that join only wide nets start at the centre of all their neighbours
        set pulling_pins 1000000
    }
    set waiting $later
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $added {
        set centre [neighbours_centre $block $inst 16]
        if {$centre ne {}} { $inst setLocation {*}$centre }
    }
}

# Join each new input to the nearest branch of a buffered release net
# The clock trees, the reset trees and the repairs split a net of the synthesized netlist into branches of buffers
# and inverter pairs. A new input takes the branch of the net's own polarity whose loads lie nearest, as a release
# cell in its place would.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return 0 }
    if {[string match sg13g2_inv_* $master]} { return 1 }
    return -1
}
proc branches {net} {
    set found [list $net]
    set queue [list $net 0]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue current parity]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set inverts [repeater $inst]
            if {$inverts < 0} { continue }
            foreach output [$inst getITerms] {
                set branch [$output getNet]
                if {![$output isOutputSignal] || $branch eq "NULL" || [dict exists $seen [$branch getName]]} { continue }
                dict set seen [$branch getName] 1
                set branch_parity [expr {$parity ^ $inverts}]
                if {!$branch_parity} { lappend found $branch }
                lappend queue $branch $branch_parity
            }
        }
    }
    return $found
}
proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
proc load_distance {net inst x y} {
    set best {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal] || [repeater $load] >= 0} { continue }
        lassign [$load getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq {} || $distance < $best} { set best $distance }
    }
    return $best
}
set rejoined 0
foreach inst $added {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_* [$net getName]]} { continue }
        set candidates [branches $net]
        if {[llength $candidates] < 2} { continue }
        set best $net
        set best_distance {}
        set room [expr {[input_count $net] < $::env(ECO_MAX_FANOUT)}]
        foreach candidate $candidates {
            set distance [load_distance $candidate $inst $x $y]
            if {$distance eq {}} { continue }
            # A branch with room for one more load comes before a nearer full one
            set candidate_room [expr {[input_count $candidate] < $::env(ECO_MAX_FANOUT)}]
            if {$best_distance eq {} || ($candidate_room && !$room) || ($candidate_room == $room && $distance < $best_distance)} {
                set room $candidate_room
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched [$best getName] 1
            incr rejoined
            puts "apply.tcl: [$inst getName]/[[$iterm getMTerm] getName] joins [$best getName], a branch of [$net getName]"
        }
    }
}
puts "apply.tcl: $rejoined new inputs joined to a branch of their net"

# Keep every net within the fanout limit
# Where the new inputs take a release net over the limit, they move behind a buffer of their own next to them, and
# so do the release loads nearest to them where the net is full without them.
set buffers 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set loads {}
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lappend loads $iterm
        if {[$iterm getInst] in $added} { lappend new_loads $iterm }
    }
    if {[llength $loads] <= $::env(ECO_MAX_FANOUT) || ![llength $new_loads]} { continue }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_buffer_$buffers]
    set output [odb::dbNet_create $block eco_buffer_net_$buffers]
    set moved $new_loads
    set extra [expr {[llength $loads] - [llength $new_loads] + 1 - $::env(ECO_MAX_FANOUT)}]
    if {$extra > 0} {
        set xs {}
        set ys {}
        foreach iterm $new_loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set ranked {}
        foreach iterm $loads {
            if {$iterm in $new_loads} { continue }
            lassign [[$iterm getInst] getLocation] x y
            lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $iterm]
        }
        foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$extra - 1}]] {
            lappend moved [lindex $entry 1]
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    lappend added $buffer
    dict set touched [$output getName] 1
    $buffer setLocation {*}[neighbours_centre $block $buffer 1000000]
    $buffer setPlacementStatus PLACED
    puts "apply.tcl: eco_buffer_$buffers takes [llength $new_loads] new and [expr {[llength $moved] - [llength $new_loads]}] release loads off $name, which had [llength $loads]"
    incr buffers
}
global_connect

# Place the new cells legally and route the touched nets
set result [follow_edits -detailed -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
puts "apply.tcl: follow_edits: $result"
global_route -end_incremental

# Give the release's cells back their statuses and fill the sites left free
foreach {inst status} $held {
    if {![catch {$inst getName}]} { $inst setPlacementStatus $status }
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts "apply.tcl: placed [$inst getName] ([[$inst getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report what the change touched and write the routed database
set channel [open $::env(ECO_OUT)/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_db $::env(ECO_OUT)/5_route.odb
puts "apply.tcl: wrote $::env(ECO_OUT)/5_route.odb"
