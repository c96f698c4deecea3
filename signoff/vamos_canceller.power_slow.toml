# vamos_canceller's power and drop at slow_1p08V_125C
# Sign-off counts a block with its own run only where that run read the block's GDS, which a
# run of the power checks alone does not. So make writes the engine's power at this corner into
# the second file, from the engine's run, before this one runs.
include = ["signoff/vamos_canceller.common.toml", "build/signoff/power_slow_vamos_engine.macro.toml"]
name = "vamos_canceller-power_slow"

[power]
corner = "slow_1p08V_125C"
