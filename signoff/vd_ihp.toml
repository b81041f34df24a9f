# Indigobird-VD on IHP SG13G2
include = ["signoff/vd_ihp.limits.toml", "signoff/vd_ihp.common.toml"]
design = "designs/vd_ihp.json"

[files]
synth = "build/ihp/results/ihp-sg13g2/vd_ihp/base/1_2_yosys.v"
odb = "build/ihp/results/ihp-sg13g2/vd_ihp/base/6_final.odb"
gds = "build/ihp/results/ihp-sg13g2/vd_ihp/base/6_final.gds"

# Hand-off views, committed by make views-update and rebuilt by make views
[[rebuilt]]
committed = "views/ihp/indigobird_vd.lef"
built = "build/views/ihp/indigobird_vd.lef"

[[rebuilt]]
committed = "views/ihp/indigobird_vd_*.lib"
built = "build/views/ihp/indigobird_vd_*.lib"
