# Modes, crossings, port budgets and feed points of Indigobird-VD on IHP SG13G2,
# shared by release 1.0 and ECO 1

[[mode]]
name = "func"
sdc = ["constraints/ihp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/shift.sdc"]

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

# Scan ports in functional mode: chains 0 to 6 are timed like the samples and
# the mid tap, chain 7 like the ring data.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

# Scan shift mode: the functional ports keep their functional budgets, and the
# scan ports get a quarter of the 40 ns shift period.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "shallow_*"
modes = ["shift"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "mid_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "deep_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_shift"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_update"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Parent feed points on the top straps, as the integration notes describe them,
# printed by scripts/feed_points.py --kit ihp from the routed database
[power]
sources.VDD = [["TopMetal2", 1.000, 81.640], ["TopMetal2", 1481.240, 81.640], ["TopMetal2", 1.000, 157.240], ["TopMetal2", 1481.240, 157.240], ["TopMetal2", 1.000, 232.840], ["TopMetal2", 1481.240, 232.840], ["TopMetal2", 1.000, 308.440], ["TopMetal2", 1481.240, 308.440], ["TopMetal2", 1.000, 384.040], ["TopMetal2", 1481.240, 384.040], ["TopMetal2", 1.000, 459.640], ["TopMetal2", 1.000, 535.240], ["TopMetal2", 1.000, 610.840], ["TopMetal2", 1.000, 686.440]]
sources.VSS = [["TopMetal2", 1.000, 43.840], ["TopMetal2", 1481.240, 43.840], ["TopMetal2", 1.000, 119.440], ["TopMetal2", 1481.240, 119.440], ["TopMetal2", 1.000, 195.040], ["TopMetal2", 1481.240, 195.040], ["TopMetal2", 1.000, 270.640], ["TopMetal2", 1481.240, 270.640], ["TopMetal2", 1.000, 346.240], ["TopMetal2", 1481.240, 346.240], ["TopMetal2", 1.000, 421.840], ["TopMetal2", 1.000, 497.440], ["TopMetal2", 1.000, 573.040], ["TopMetal2", 1.000, 648.640], ["TopMetal2", 1.000, 724.240]]
