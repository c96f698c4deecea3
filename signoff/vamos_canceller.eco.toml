# vamos_canceller-eco: the ECO's files, frozen start and goals, shared with its power variants
design = "designs/vamos_canceller-eco.json"
patience = 3

[files]
synth = "build/vamos_canceller_eco/synth.v"
def = "build/vamos_canceller_eco/final.def"
gds = "build/vamos_canceller_eco/final.gds"

[frozen]
start = "build/vamos_canceller/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_counters.snapshot_overflow*"]
reason = "the four flag registers of ENGINE_STATUS are new sinks of the snapshot clock gate's tree, one on each of four leaves that had room under the fanout limit; no tree cell is added, moved or resized"

# Release 1.3's own goals
# The plan estimates 65 new cells (49 gates, four buffers, four registers with their tie
# cells and four diodes), and the bound is twice that. No logic cell is removed, since the
# new gates go in front of the D pins they change, and the fillers taken out are not cells
# of this figure. About 130 nets change their pins, and the router also rewires some
# neighbours where the new wires pass, so the bound is twice that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260
