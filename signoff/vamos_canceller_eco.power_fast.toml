# vamos_canceller-eco's power and drop at fast_1p32V_m40C
# Sign-off counts a block with its own run only where that run read the block's GDS, which a
# run with --only power,ir does not. So make writes the engine's power at this corner into the
# second file, from the engine's run, before this one runs.
include = ["signoff/vamos_canceller.limits.toml", "signoff/vamos_canceller.sources.toml", "signoff/vamos_canceller.common.toml", "signoff/vamos_canceller.eco.toml", "build/signoff/power_fast_vamos_engine.macro.toml"]
name = "vamos_canceller-eco_power_fast"

[power]
corner = "fast_1p32V_m40C"
