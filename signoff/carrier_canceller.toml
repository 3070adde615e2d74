# Carrier canceller partition sign-off

include = "signoff/carrier_canceller.limits.toml"
design = "designs/carrier_canceller.json"

# Layout files
[files]
synth = "build/carrier_canceller/synth/carrier_canceller.v"
def = "build/carrier_canceller/final.def"
gds = "build/carrier_canceller/final.gds"

# The kit's extra DRC rules take close to an hour here and run apart (make carrier_canceller-drc-whole-deck)
[decks]
extra_rules = false

# Reference buffer SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Estimator SRAMs of the top, whose bench tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Partition port budgets, one set for all four placed instances
# Each side of a port has half of what the uncertainty leaves, as the SDCs derive. The top drives the clock,
# the reset and the test controls from its distribution buffers, and every other input from a port buffer
# after a register next to the pin; each output sees such a buffer's input and a few microns of wire.
[[timing.port]]
name = ["core_clk", "core_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.11]
output_ns = [0.0, 4.11]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 19.875]
output_ns = [0.0, 19.875]
driver = "sg13g2_buf_4"
load_ff = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/carrier_canceller.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_canceller_shift.sdc"]

# Scan cells and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop but the spares (spare_*) for a scan cell after the floorplan and stitches four chains after placement"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset from the top's reset root, synchronized again in the partition"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds the reset while it shifts"

# Outline frozen at RTL freeze, which the top's floorplan and every instance use
[[goal]]
figure = "die_width_um"
min = 1189.665
max = 1189.675

[[goal]]
figure = "die_height_um"
min = 1189.665
max = 1189.675

# Power goal: the block's 108.3 mW less the top's own logic, shared by the four instances
[[goal]]
figure = "power_mw"
max = 25.3
