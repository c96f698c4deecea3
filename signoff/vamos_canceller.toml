# vamos_canceller: the top, with four hardened vamos_engine instances
include = ["signoff/vamos_canceller.limits.toml", "signoff/vamos_canceller.sources.toml", "signoff/vamos_canceller.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/vamos_canceller/synth.v"
def = "build/vamos_canceller/final.def"
gds = "build/vamos_canceller/final.gds"
