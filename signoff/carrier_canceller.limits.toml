# Carrier canceller partition limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size 18,000 cells, doubled as a ceiling for synthesis settings
cells = 36000

# Static drop: 3% per rail in total, 2.0% of it inside the partition
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Throughput: one carrier sample per 16 cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 16.0

# Outline fixed at RTL freeze: 1189.670 um square, sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 1415300
max = 1415330
