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

# Add each group with its ties
set count [add_spare_groups add_spares.tcl]

# Write the netlist that the sign-off and the equivalence checks compare with
write_verilog $::env(SPARES_OUTPUT)
set after [llength [$block getInsts]]
puts "add_spares.tcl: $count groups of [expr {[llength $spare_cells] / 3}] spare cells,\
    $before cells before and $after after"
report_spares $block add_spares.tcl 0
