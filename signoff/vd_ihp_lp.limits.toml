# Indigobird-VD on ihp-sg13g2, power recovery (release 1.3): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# twice the planned 30,000 cells, since synthesis settings alone move the
# count by half
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 5.952

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.952
uncertainty_ns = [0.050, 0.180]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.050, 0.180]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 0.180]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 0.180]

# samples
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_2"
load_ff = 10

# decision taps
[[timing.port]]
name = "shallow_*"
modes = ["func"]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "mid_*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "deep_*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# target ring
[[timing.port]]
name = "ring_shift"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_update"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

# every port in every mode, clocks and scan included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_bits_per_clock"
min = 2.0

[[goal]]
figure = "bench_latency_shallow"
max = 13

[[goal]]
figure = "bench_latency_mid"
max = 19

[[goal]]
figure = "deep_latency_over_depth"
value = "bench_latency_deep - bench_survivor_steps"
max = 9

[[goal]]
figure = "bench_survivor_steps"
min = 16
max = 32

# Outline at the RTL freeze: an L core at 58% starting utilization of the
# 439,751 um2 of cells at the floorplan of the frozen RTL, a box of 1,143,600 um2.
[[goal]]
figure = "die_area_um2"
min = 1110000
max = 1180000

# Power recovery: at most 59.0 mW at typical with the workload, 10% below
# release 1.1's 65.68 mW, for sixteen instances on the tape ASIC
[[goal]]
figure = "power_mw"
max = 59.0
