# Spare cells kept

# Mark every spare cell and the nets of its ties dont_touch in the first database, so that neither the removal of
# unloaded cells, the tie and buffer repairs nor the resizer takes or changes them. The spare flip-flops keep the
# mark too, since they are never swapped for scan cells.
set spare_cells [get_cells -quiet spare_*]
set spare_nets [get_nets -quiet spare_*]
if {![llength $spare_cells]} {
    error "keep_spares.tcl: the netlist holds no spare cells"
}
set_dont_touch $spare_cells
set_dont_touch $spare_nets
puts "keep_spares.tcl: [llength $spare_cells] spare cells and [llength $spare_nets] of their nets kept"
