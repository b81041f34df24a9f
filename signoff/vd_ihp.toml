# Indigobird-VD on IHP SG13G2
include = "signoff/vd_ihp.limits.toml"
design = "designs/vd_ihp.json"
