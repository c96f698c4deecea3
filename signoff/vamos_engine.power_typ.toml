# vamos_engine's power and drop at typ_1p20V_25C
include = "signoff/vamos_engine.toml"
name = "vamos_engine-power_typ"

[power]
corner = "typ_1p20V_25C"
