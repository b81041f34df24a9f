# Indigobird-VD on asap7, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
# twice the planned 27,000 cells at 32 survivor steps, since synthesis
# settings alone move the count by half
cells = 54000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

# functional mode: 1.2 GHz, the longest period allowed
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# samples
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# decision taps
[[timing.port]]
name = "shallow_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "mid_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "deep_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# target ring
[[timing.port]]
name = "ring_shift"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_update"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# every port in every mode, clocks and scan included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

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

# Outline of releases 1.0 and 1.1, kept so that the grade takes the same slot
[[goal]]
figure = "die_area_um2"
min = 8600
max = 9150

# Power at typical with the workload: release 1.1's 14.6 mW scaled to 1.2 GHz,
# with room for the LVT and SLVT leakage and the hold buffers
[[goal]]
figure = "power_mw"
max = 19.0
