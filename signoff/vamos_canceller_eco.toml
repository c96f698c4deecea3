# vamos_canceller-eco: release 1.3, ENGINE_STATUS as a functional ECO on release 1.2's routed top
include = ["signoff/vamos_canceller.limits.toml", "signoff/vamos_canceller.sources.toml", "signoff/vamos_canceller.common.toml", "signoff/vamos_canceller.eco.toml"]
name = "vamos_canceller-eco"
