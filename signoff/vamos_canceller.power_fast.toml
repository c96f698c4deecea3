# vamos_canceller's power and drop at fast_1p32V_m40C
# Sign-off counts a block with its own run only where that run read the block's GDS, which a
# run of the power checks alone does not. So make writes the engine's power at this corner into
# the second file, from the engine's run, before this one runs.
include = ["signoff/vamos_canceller.common.toml", "build/signoff/power_fast_vamos_engine.macro.toml"]
name = "vamos_canceller-power_fast"

[power]
corner = "fast_1p32V_m40C"

# Release 1.4: the workload at the fast corner stays at or below release 1.0's typical power.
[[goal]]
figure = "power_mw"
max = 262.4
