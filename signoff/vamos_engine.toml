# vamos_engine: the hardened engine, placed four times in vamos_canceller
include = "signoff/vamos_engine.limits.toml"
design = "designs/vamos_engine.json"

[files]
synth = "build/vamos_engine/synth.v"
def = "build/vamos_engine/final.def"
gds = "build/vamos_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vamos_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vamos_engine.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"
