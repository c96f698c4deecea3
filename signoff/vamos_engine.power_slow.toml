# vamos_engine's power and drop at slow_1p08V_125C
include = "signoff/vamos_engine.common.toml"
name = "vamos_engine-power_slow"

[power]
corner = "slow_1p08V_125C"
