# After global placement

# Place the spare groups, then stitch the scan chains by location without the spare flip-flops
source [file join [file dirname [info script]] .. place_spares.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Remove cells that drive nothing
# The timing-driven placement buffers and sizes the netlist twice and keeps the result. Where it gives every load
# of an inverter to new ones, the old inverter stays in place with no load (two in the channel filter in
# release 1.2). The flow removes unused logic only at the floorplan, so it is removed again here, after the chains
# give every flip-flop but the spares a load. The spare cells are dont_touch.
eliminate_dead_logic
