# Crossings, port budgets and feed points of Indigobird-VD on ASAP7, shared
# by release 1.0, ECO 1 and the 1.2 GHz grade

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each brought into every domain that it resets through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request"]
reason = "request of the four-phase update handshake, from ring_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_shadow.target_acknowledge"]
reason = "acknowledge of the four-phase update handshake, from clk into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_holding"]
reason = "the holding register changes only while the handshake is idle, and the target register loads it only on the synchronized request"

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

# Parent feed points on the top straps, as the integration notes describe them:
# the parent's bumps under 16 um pads, every 50 um on each rail, in two rows.
# Printed by scripts/feed_points.py --kit asap7 from the routed database.
[power]
sources.VDD = [["M9", 5.480, 16.740], ["M9", 16.280, 16.740], ["M9", 59.480, 16.740], ["M9", 70.280, 16.740], ["M9", 113.480, 16.740], ["M9", 5.480, 50.220], ["M9", 16.280, 50.220], ["M9", 59.480, 50.220]]
sources.VSS = [["M9", 35.480, 16.740], ["M9", 89.480, 16.740], ["M9", 35.480, 50.220]]
