# Indigobird-VD on ASAP7, ECO 1 (release 1.1): symmetric error clamp on the
# release 1.0 database
include = ["signoff/vd_asap7.limits.toml", "signoff/vd_asap7.common.toml"]
design = "designs/vd_asap7_eco1.json"

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

[files]
synth = "build/asap7/results/asap7/vd_asap7/eco1/1_2_yosys.v"
odb = "build/asap7/results/asap7/vd_asap7/eco1/6_final.odb"
gds = "build/asap7/results/asap7/vd_asap7/eco1/6_final.gds"

# The ECO adds cells in free sites of the release 1.0 database and moves none.
# Filler is left out of the comparison, so it needs no exception.
[frozen]
start = "build/asap7/results/asap7/vd_asap7/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The ECO's own counts: 36 cells from the clamp gates, and
# the layout step's count of nets that lost their wires or are new: every signal net, because ASAP7 routes them all again
[[goal]]
figure = "cells_added"
max = 36

# The repair step's threshold-voltage swaps, which keep each cell's place and
# footprint: one OR3x1 on the ACS loop from LVT to SLVT (eco/eco1/repair.tcl)
[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 26900

# Hand-off views of release 1.1, committed by make views-update and rebuilt by make views
# Pins and outline are kept, so the abstract is release 1.0's.
[[rebuilt]]
committed = "views/asap7/indigobird_vd.lef"
built = "build/views/eco1/asap7/indigobird_vd.lef"

[[rebuilt]]
committed = "views/eco1/asap7/indigobird_vd_*.lib"
built = "build/views/eco1/asap7/indigobird_vd_*.lib"
