# After global placement

# Place the spare groups, swap and stitch every flip-flop but the spares, then build the core reset tree on the
# placed loads
source [file join [file dirname [info script]] .. place_spares.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
