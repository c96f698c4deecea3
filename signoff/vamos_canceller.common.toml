# vamos_canceller: what the whole run and the power variants at each corner share
include = ["signoff/vamos_canceller.limits.toml", "signoff/vamos_canceller.sources.toml"]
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
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "vamos_engine"
lef = "build/vamos_engine/vamos_engine.lef"
gds = "build/vamos_engine/final.gds"
lib = { slow = "build/vamos_engine/vamos_engine_slow.lib", typical = "build/vamos_engine/vamos_engine_typ.lib", fast = "build/vamos_engine/vamos_engine_fast.lib" }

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

# The kit's extra rules run on one core each and take hours on the 13.4 mm2 die with four
# engines flattened in, so the top runs the rule set of a release. The engine's own run
# keeps them.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ are served alike, and no register is wider than 26 bits"

# Clock-domain crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.copy_request", "u_ahb_slave.snapshot_request", "u_counters.snapshot_acknowledge", "u_tables.copy_acknowledge", "u_tables.copy_busy", "u_tables.tables_ready"]
reason = "four-phase request and acknowledge levels of the commit, recovery and snapshot handshakes, and the core's copy-busy and tables-ready levels"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage_1", "u_ahb_slave.u_core_reset_sync.stage_1", "u_ahb_slave.u_core_reset_sync.q"]
reason = "the raw core reset is sampled as data by the reset synchronizer, and clears the bus side's two-stage core-running flag, which is released through both stages"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.copy_empty", "u_ahb_slave.copy_recovery", "u_tables.g_pairing[*].committed_value", "u_tables.g_pairing[*].shadow_value", "u_tables.g_training[*].committed_value", "u_tables.g_training[*].shadow_value"]
reason = "table words and the request's kind hold still while the copy request is high; the core samples them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_*"]
to = ["u_ahb_slave.hrdata"]
reason = "snapshot words hold still from the core's capture until the next request; hclk reads them only behind the synchronized acknowledge"
