# vamos_canceller: the top, with four hardened vamos_engine instances
include = "signoff/vamos_canceller.common.toml"

# Release 1.1: the die follows the smaller engine.
[[goal]]
figure = "die_area_um2"
max = 11800000

# Release 1.2 holds setup to at least 0.10 ns at slow on the kit's Liberty.
[[goal]]
figure = "setup_slack_ns"
min = 0.10

# Release 1.4 gates the engines' idle units: the workload's power at the typical corner.
[[goal]]
figure = "power_mw"
max = 180.0
