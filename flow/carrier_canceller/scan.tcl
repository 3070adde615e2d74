# Scan insertion

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the flip-flops and whether placement has run
# Flip-flops whose names begin with spare_ are the spares, which stay plain and outside the chains with their clock
# pins tied low.
set flops {}
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        lappend flops $inst
    }
}
puts "scan.tcl: [llength $flops] flip-flops for the chains, $spares spare flip-flops left out"
set placed 0
foreach inst $flops { if {[$inst isPlaced]} { incr placed } }

if {!$placed} {
    # Map each flip-flop to the scan cell with its pins plus SCD and SCE and the same drive
    set signal_pins {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isSequential]} continue
            set names [lsort [lmap mterm [$master getMTerms] {
                expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
            }]]
            dict set signal_pins [$master getName] $names
        }
    }
    set twins {}
    dict for {name pins} $signal_pins {
        set wanted [lsort [concat $pins SCD SCE]]
        set drive [lindex [split $name _] end]
        dict for {other other_pins} $signal_pins {
            if {$other_pins eq $wanted && [lindex [split $other _] end] eq $drive} { dict set twins $name $other }
        }
    }
    dict for {name twin} $twins { puts "scan.tcl: $name becomes $twin" }

    # Swap each flip-flop for its twin under the same name
    # The database swaps only masters of equal pins, so a new instance takes the connections. SCE joins
    # scan_en, and SCD holds the flip-flop's own output until the chains are stitched.
    set swapped 0
    foreach inst $flops {
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {[[$inst getMaster] findMTerm SCE] ne "NULL"} continue
        if {![dict exists $twins $master_name]} { error "scan.tcl: $name ($master_name) has no scan twin" }
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
        }
        [$twin findITerm SCE] connect $scan_enable
        set output [[$twin findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "${name}__q"]
            [$twin findITerm Q] connect $output
        }
        [$twin findITerm SCD] connect $output
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }
    puts "scan.tcl: swapped $swapped flip-flops for scan cells"
} elseif {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) > 0} {
    # Stitch the chains by location
    # The flip-flops fall into as many bands from south to north as there are chains. Each band is cut into an
    # odd number of strips about 20 um high, and the chain snakes through them from west to east, so it starts
    # near its scan_in pin on the west and ends near scan_out on the east.
    set chains $::env(SCAN_CHAINS)
    set units [$block getDbUnitsPerMicron]
    set cells [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 1]}]]
    set per_chain [expr {int(ceil(double([llength $cells]) / $chains))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $cells [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set bottom [lindex $band 0 1]
        set top [lindex $band end 1]
        set strips [expr {max(1, int(($top - $bottom) / (20.0 * $units)))}]
        if {$strips % 2 == 0} { incr strips }
        set height [expr {max(1.0, double($top - $bottom + 1) / $strips)}]
        set ordered {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set row {}
            foreach cell $band {
                if {min($strips - 1, int(([lindex $cell 1] - $bottom) / $height)) == $strip} {
                    lappend row [list [lindex $cell 0] [lindex [[lindex $cell 0] getLocation] 0]]
                }
            }
            set row [lsort -integer -index 1 $row]
            if {$strip % 2} { set row [lreverse $row] }
            lappend ordered {*}[lmap cell $row {lindex $cell 0}]
        }

        # End no chain on the first stage of a synchronizer
        if {[llength $ordered] > 1 && [string match *stage_first* [[lindex $ordered end] getName]]} {
            set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
        }

        # Join scan_in, each flip-flop's SCD to the one before, and the last output to scan_out
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $ordered {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set constant [$port getNet]
        $port disconnect
        $port connect $previous

        # Remove the cells that drove the constant output
        while {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
            set loads [lmap iterm [$constant getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
            if {[llength $loads]} break
            set drivers [lmap iterm [$constant getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
            odb::dbNet_destroy $constant
            set constant NULL
            foreach driver $drivers {
                set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
                odb::dbInst_destroy $driver
                if {[llength $inputs] == 1 && [lindex $inputs 0] ne "NULL"} { set constant [lindex $inputs 0] }
            }
        }
        puts "scan.tcl: chain $chain has [llength $ordered] flip-flops from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
    }
}
