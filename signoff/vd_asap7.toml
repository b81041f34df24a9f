# Indigobird-VD on ASAP7
include = ["signoff/vd_asap7.limits.toml", "signoff/vd_asap7.common.toml"]
design = "designs/vd_asap7.json"

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

[files]
synth = "build/asap7/results/asap7/vd_asap7/base/1_2_yosys.v"
odb = "build/asap7/results/asap7/vd_asap7/base/6_final.odb"
gds = "build/asap7/results/asap7/vd_asap7/base/6_final.gds"

# Hand-off views, committed by make views-update and rebuilt by make views
[[rebuilt]]
committed = "views/asap7/indigobird_vd.lef"
built = "build/views/asap7/indigobird_vd.lef"

[[rebuilt]]
committed = "views/asap7/indigobird_vd_*.lib"
built = "build/views/asap7/indigobird_vd_*.lib"
