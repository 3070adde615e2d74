# Global routing set-up

# Keep the platform's routing reserve on Metal2 alone
# The platform keeps 5% of every layer back, rounded to whole tracks on each gcell edge. In the SRAM gap, over the
# SRAMs and at their corners an edge holds one to thirty tracks of the upper layers, so the reserve takes a whole
# track there, and the overflow left after global routing was one track on such edges, each with its tracks free.
# Elsewhere these layers are less than a fifth used, and the detailed router ends with no violation.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# Put diodes at the partitions' edges and time both modes
source [file join [file dirname [info script]] antennas.tcl]
