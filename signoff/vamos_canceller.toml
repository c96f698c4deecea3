# vamos_canceller: the top, with four hardened vamos_engine instances
include = "signoff/vamos_canceller.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/vamos_canceller/synth.v"
def = "build/vamos_canceller/final.def"
gds = "build/vamos_canceller/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vamos_canceller.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vamos_canceller.shift.sdc"]

# Scan ports rest in functional mode; shift mode carries the tester's budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "vamos_engine"
lef = "build/vamos_engine/vamos_engine.lef"
gds = "build/vamos_engine/final.gds"
lib = { slow = "build/vamos_engine/vamos_engine_slow.lib", typical = "build/vamos_engine/vamos_engine_typ.lib", fast = "build/vamos_engine/vamos_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"
