# Spare cells in the synthesized netlist

source [file join [file dirname [info script]] spares.tcl]

# Read the synthesis output
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
}
read_verilog $::env(SPARES_INPUT)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set before [llength [$block getInsts]]
if {[llength [get_cells -quiet spare_*]]} {
    error "add_spares.tcl: $::env(SPARES_INPUT) already holds spare cells"
}

# Add each group with its ties
set groups [spare_groups]
set tied [llength [concat {*}[lmap {cell master inputs} $spare_cells {set inputs}]]]
set per_tie [expr {($tied + 2) / 3}]
if {$per_tie > $spare_tie_limit} {
    error "add_spares.tcl: $tied tied inputs are more than three low ties can drive"
}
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

# Write the netlist that the layout starts from
write_verilog $::env(SPARES_OUTPUT)
set after [llength [$block getInsts]]
puts "add_spares.tcl: [expr {[llength $groups] / 2}] groups of [expr {[llength $spare_cells] / 3}] spare cells,\
    $before cells before and $after after"
report_spares $block add_spares.tcl 0
