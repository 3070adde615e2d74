# Echo canceller top-level sign-off

include = "signoff/echo_canceller.limits.toml"
design = "designs/echo_canceller.json"

# Layout files
[files]
synth = "build/echo_canceller/synth/echo_canceller.v"
def = "build/echo_canceller/final.def"
gds = "build/echo_canceller/final.gds"

# Estimator SRAMs and the partitions' reference buffer SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Hardened partitions, whose views come from the partition's routed layout
[[macro]]
name = "carrier_canceller"
lef = "build/carrier_canceller/views/carrier_canceller.lef"
gds = "build/carrier_canceller/final.gds"
lib = { slow = "build/carrier_canceller/views/carrier_canceller_slow.lib", typical = "build/carrier_canceller/views/carrier_canceller_typical.lib", fast = "build/carrier_canceller/views/carrier_canceller_fast.lib" }
report = "build/carrier_canceller/signoff/report.json"

# Drivers and loads
# Clocks come from the chip's clock sources and framer_slot from a repeater at the end of the framer's long
# route, at the strongest drive allowed; other inputs come from registers or repeaters close by. The framer's
# outputs see the first repeater of their long route, the others a neighbour's register or repeater.
[[timing.port]]
name = ["core_clk", "ring_clk", "framer_slot"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["framer_*"]
load_ff = 30

# Scan ports, shifting at the functional clock with half of the period outside
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 4.11]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.11]

# Shift mode, half of the tester's period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 19.875]
output_ns = [0.0, 19.875]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Modes
[[mode]]
name = "func"
sdc = ["constraints/echo_canceller.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_canceller_shift.sdc"]

# Scan cells and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop but the spares (spare_*) for a scan cell and stitches the top's four chains and the partitions' chains"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets while it shifts"

# Decks
# The kit's extra rules leave the top's drc out of the ordinary run because they take over an hour here: 65 minutes
# with 0 markers in make echo_canceller-drc-whole-deck, against 20 minutes for the main deck. A release run of over
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# Lockup latch before the ring-domain flops at the end of chain 3
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch holds chain data for half a cycle where chain 3 passes from core_clk to ring_clk flops"

# Register bridge
# The scan stitching ends chain 3 at u_register_bridge.hold_data[7] in every layout (SCAN_CHAIN_END in the top's
# flow settings). This entry comes ahead of the bridge's holding registers.
[[crossing]]
scheme = "other"
from = ["u_register_bridge.hold_data"]
to = ["scan_out"]
reason = "the last flop of chain 3 drives scan_out[3], which carries shift data only; nothing reads the port in functional mode"
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_seen", "u_register_bridge.request_toggle", "u_register_bridge.core_active", "u_register_bridge.ring_side_active"]
reason = "two-phase handshake toggles and each side's active flag, each through a two-flop synchronizer of the other domain; the core side's acknowledge toggle is the flop request_seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.hold_address", "u_register_bridge.hold_block", "u_register_bridge.hold_data", "u_register_bridge.hold_write"]
reason = "request holding registers load only while the bridge is idle and are read in the core domain only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.core_read_data"]
to = ["u_register_bridge.read_data"]
reason = "read data holds from before the acknowledge toggle until the next request, and the ring side captures it after the synchronized acknowledge changes"

# Power goal: 15% below release 1.0's 127.46 mW on the workload
[[goal]]
figure = "power_mw"
max = 108.3
