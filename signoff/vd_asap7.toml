# Indigobird-VD on ASAP7
include = "signoff/vd_asap7.limits.toml"
design = "designs/vd_asap7.json"

[files]
synth = "build/asap7/results/asap7/vd_asap7/base/1_2_yosys.v"
odb = "build/asap7/results/asap7/vd_asap7/base/6_final.odb"
gds = "build/asap7/results/asap7/vd_asap7/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps in scan flops after the floorplan and stitches the chains after global placement; scan_en is low in functional mode"

# Scan ports in functional mode: chains 0 to 6 on clk, chain 7 like the ring data.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan shift mode: the functional ports keep their functional budgets, and the
# scan ports get a fifth of the 10 ns shift period.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "shallow_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mid_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "deep_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_shift"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_update"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
