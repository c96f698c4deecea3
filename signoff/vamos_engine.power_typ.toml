# vamos_engine's power and drop at typ_1p20V_25C
include = "signoff/vamos_engine.common.toml"
name = "vamos_engine-power_typ"

[power]
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 40.0
