# Echo canceller top-level limits, for the top after a change on its routed layout

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic 15,000 cells, doubled as a ceiling
cells = 30000

# Static drop: 3% per rail in total, 1.0% of it in the top's grid
[limits]
ir_drop_pct = 1.0

# Signals up to TopMetal1, power on TopMetal1 and TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# Ring clock, functional, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Converter block, adjacent on the west edge
[[timing.port]]
name = ["conv_*"]
modes = ["func"]
input_ns = [0.0, 3.80]

# Framer at the chip's far corner, east edge
[[timing.port]]
name = ["framer_*"]
modes = ["func"]
input_ns = [0.0, 5.50]
output_ns = [0.0, 5.50]

# Register ring on its own clock, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Throughput: one sample per 16 cycles for every carrier
[[goal]]
figure = "bench_cycles_per_sample"
max = 16.0

# Delay command applied in all four partitions within 24 cycles of the decision
[[goal]]
figure = "bench_delay_apply_cycles"
max = 24

# Echo residual within 1 dB of its settled level after a one-sample delay step
[[goal]]
figure = "bench_step_recovery_samples"
max = 200
