# Indigobird-VD on IHP SG13G2, power recovery (release 1.3): release 1.1's
# function implemented afresh with a clock tree of smaller buffers, in release
# 1.1's outline
include = ["signoff/vd_ihp_lp.limits.toml", "signoff/vd_ihp.common.toml"]
design = "designs/vd_ihp_lp.json"

[files]
synth = "build/ihp/results/ihp-sg13g2/vd_ihp/lp/1_2_yosys.v"
odb = "build/ihp/results/ihp-sg13g2/vd_ihp/lp/6_final.odb"
gds = "build/ihp/results/ihp-sg13g2/vd_ihp/lp/6_final.gds"

# The level takes release 1.1's slot in the parent: same outline, pins and pin
# order. Placement and routing are new.
[frozen]
start = "build/ihp/results/ihp-sg13g2/vd_ihp/eco1/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the level replaces release 1.1 in the same slot of the parent"

# Hand-off views of release 1.3, committed by make views-update and rebuilt by
# make views. Pins, outline and supply pins are release 1.1's, so the abstract
# is release 1.0's.
[[rebuilt]]
committed = "views/ihp/indigobird_vd.lef"
built = "build/views/lp/ihp/indigobird_vd.lef"

[[rebuilt]]
committed = "views/lp/ihp/indigobird_vd_*.lib"
built = "build/views/lp/ihp/indigobird_vd_*.lib"
