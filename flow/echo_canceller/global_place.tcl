# After global placement

# Swap and stitch the scan cells, then build the core reset tree on the placed loads
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
