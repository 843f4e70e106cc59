# Sardonyx-RRE block limits, sixteen-channel derivative (revision 4 at N = 16), from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 104000                     # ceiling: twice the estimate of 52,000 placed cells at N = 16

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.299               # crossings and asynchronous inputs: one core period

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.299                  # 137 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.598                 # 68.5 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.22]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.22]

# Ports, functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 2.9]
against = "mean"

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
against = "mean"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
against = "mean"

# Ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and loop delay, from the testbench
[[goal]]
figure = "bench_channel_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_feedback_latency_cycles"
max = 512

# Power: measured as Releases 3.0 to 6.0 measured it, on the whole workload run of
# the bench in the functional mode at the typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

# Outline: die budget of the sixteen-channel block, the estimate at 56% core
# utilization and 1.4:1 plus 5%
[[goal]]
figure = "die_area_um2"
max = 2657000
