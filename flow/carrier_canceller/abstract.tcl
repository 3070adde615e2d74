# Partition abstract
# Writes the LEF and one corner's timing view of the placed partition. Run once for each corner in a session of
# its own, because with several corners loaded every view gets the slow corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)

# Read the corner's views and the placed partition
foreach library $::env(ABSTRACT_LIBRARIES) {
    read_liberty $library
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)

# Estimate wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the LEF once
write_timing_model $out/carrier_canceller_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/carrier_canceller.lef
}
puts "abstract.tcl: wrote the $corner view"
