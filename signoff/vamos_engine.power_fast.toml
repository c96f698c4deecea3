# vamos_engine's power and drop at fast_1p32V_m40C
include = "signoff/vamos_engine.common.toml"
name = "vamos_engine-power_fast"

[power]
corner = "fast_1p32V_m40C"
