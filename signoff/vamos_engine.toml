# vamos_engine: the hardened engine, placed four times in vamos_canceller
include = "signoff/vamos_engine.common.toml"

# Release 1.1 recovers the solver's area: the engine is held to 48,000 cells at synthesis.
[[goal]]
figure = "synth_cells"
max = 48000

# Release 1.2 holds setup to at least 0.10 ns at slow on the kit's Liberty.
[[goal]]
figure = "setup_slack_ns"
min = 0.10

# Release 1.4 gates the idle units' clocks: the workload's power at the typical corner.
[[goal]]
figure = "power_mw"
max = 40.0
