# vamos_canceller's power and drop at typ_1p20V_25C
# Sign-off counts a block with its own run only where that run read the block's GDS, which a
# run of the power checks alone does not. So make writes the engine's power at this corner into
# the second file, from the engine's run, before this one runs.
include = ["signoff/vamos_canceller.common.toml", "build/signoff/power_typ_vamos_engine.macro.toml"]
name = "vamos_canceller-power_typ"

[power]
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 180.0
