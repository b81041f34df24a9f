# Indigobird-VD on ASAP7
include = "signoff/vd_asap7.limits.toml"
design = "designs/vd_asap7.json"
