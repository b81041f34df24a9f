# Indigobird-VD on ASAP7, 1.2 GHz grade (release 1.2): release 1.1's function
# implemented afresh for a core period of 828 ps in release 1.1's outline
include = ["signoff/vd_asap7_1g2.limits.toml", "signoff/vd_asap7.common.toml"]
design = "designs/vd_asap7_1g2.json"

# The bench and the model need a core period that is a whole number of 4 ps
# and whose edges miss every ring edge and ring input change. 828 ps is the
# longest such period under the 833 ps limit.
[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]
vars = { VD_CORE_PERIOD_PS = "828" }

# Shift mode runs at 10 ns, and its crossings keep the bound of one
# functional core period.
[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]
vars = { VD_CORE_PERIOD_PS = "828" }

[files]
synth = "build/asap7/results/asap7/vd_asap7/1g2/1_2_yosys.v"
odb = "build/asap7/results/asap7/vd_asap7/1g2/6_final.odb"
gds = "build/asap7/results/asap7/vd_asap7/1g2/6_final.gds"

# The grade takes release 1.1's slot in the parent: same outline, pins and
# pin order. Placement and routing are new.
[frozen]
start = "build/asap7/results/asap7/vd_asap7/eco1/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the grade replaces release 1.1 in the same slot of the parent"

# Hand-off views of release 1.2, committed by make views-update and rebuilt by
# make views. Pins, outline and supply pins are release 1.1's, so the abstract
# is release 1.0's.
[[rebuilt]]
committed = "views/asap7/indigobird_vd.lef"
built = "build/views/1g2/asap7/indigobird_vd.lef"

[[rebuilt]]
committed = "views/1g2/asap7/indigobird_vd_*.lib"
built = "build/views/1g2/asap7/indigobird_vd_*.lib"
