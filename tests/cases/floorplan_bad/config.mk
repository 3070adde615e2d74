# Settings of the partition floorplan with its clock pin off the middle

export DESIGN_NAME = carrier_canceller
export PLATFORM = ihp-sg13g2
export CORE_UTILIZATION = 52
export MACRO_PLACE_HALO = 10 10
export SCAN_CHAINS = 4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
