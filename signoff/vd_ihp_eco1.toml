# Indigobird-VD on IHP SG13G2, ECO 1 (release 1.1): symmetric error clamp on the
# release 1.0 database
include = ["signoff/vd_ihp.limits.toml", "signoff/vd_ihp.common.toml"]
design = "designs/vd_ihp_eco1.json"

[files]
synth = "build/ihp/results/ihp-sg13g2/vd_ihp/eco1/1_2_yosys.v"
odb = "build/ihp/results/ihp-sg13g2/vd_ihp/eco1/6_final.odb"
gds = "build/ihp/results/ihp-sg13g2/vd_ihp/eco1/6_final.gds"

# The ECO adds cells in free sites of the release 1.0 database and moves none.
# Filler is left out of the comparison, so it needs no exception.
[frozen]
start = "build/ihp/results/ihp-sg13g2/vd_ihp/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The ECO's own counts: 45 cells from the clamp gates and the ACS clone and fanout buffers, and
# eco/eco1/rerouted.py on ihp-eco1-4: 45 new nets and 168 whose wiring differs from release 1.0
[[goal]]
figure = "cells_added"
max = 45

# The kit has one threshold voltage, and the repair step found every endpoint
# above its target, so no cell changes its master.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 213

# Hand-off views of release 1.1, committed by make views-update and rebuilt by make views
# Pins and outline are kept, so the abstract is release 1.0's.
[[rebuilt]]
committed = "views/ihp/indigobird_vd.lef"
built = "build/views/eco1/ihp/indigobird_vd.lef"

[[rebuilt]]
committed = "views/eco1/ihp/indigobird_vd_*.lib"
built = "build/views/eco1/ihp/indigobird_vd_*.lib"
