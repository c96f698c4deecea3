# vamos_engine: what the whole run and the power variants at each corner share
include = "signoff/vamos_engine.limits.toml"
design = "designs/vamos_engine.json"
# DRC with the kit's extra rules takes about 70 minutes here, so a slower machine gets room.
patience = 3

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

# Port budgets derived from the top's band (see the plan, section Engine budgets)
[[timing.port]]
name = ["soft_ready"]
modes = ["func"]
input_ns = [0.0, 2.9]              # also enables the soft output register, as egress_ready does
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]              # from the top's reset synchronizer in the south pocket
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]              # one hop across the band to a register slice
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 18.0]             # the tester's 16 ns at the top's pins and 2 ns to the engine
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Kit revision
# Every step times, powers and signs off with the kit's own standard-cell and memory
# Liberty (libs.ref, cell revision 0.1.4), the views that synthesis and the flow read and
# whose GDS is streamed, in place of the flow platform's copies.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"
