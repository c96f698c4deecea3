Closure runs after the covariance change
========================================

Both levels were rebuilt from the changed RTL in one work tree (``make engine-final
engine-gds``, then ``make top-final top-gds``, 4 threads in layout) and each had a whole
sign-off run with 8 threads: the engine at commit 2f56745, the top at dac82f5. The RTL and
the layout scripts are the same at both commits. Layout took 2 min 37 s for the engine and
1 min 11 s for the top.

Engine
------

``signoff run signoff/vamos_engine.toml -j 8 --record`` passed every check in 71 minutes,
64 of them in DRC with the kit's extra rules, which now runs under a patience of 3.

.. code-block:: text

   PASS  size         2 of 2 items passed
           note: the design has 58326 of the 120000 cells planned
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 4252 s
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.02 % (at most 1), 0.24 mV; drop/VSS 0.0225 % (at most 1), 0.27 mV
   PASS  mutants      2 of 2 items passed
           all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
   figures: setup_slack_ns=0.58172 hold_slack_ns=0.076619 power_mw=60.84 synth_cells=60848
   SIGNOFF PASS vamos_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is u_solver lane 2 read_data into the MAC array's product register
(+0.582 ns at slow), and the worst hold path is the estimator's coefficient write data into
the coefficient store's A_DIN pins (+0.077 ns at fast). Nothing needed an ECO. The figures
moved little from the run at the freeze (+0.516 and +0.075 ns), since the change touched two
constants.

Top
---

``signoff run signoff/vamos_canceller.toml -j 8 --record`` took 23 minutes. Every check
passed but levels, which failed only on its pending row, since the engine's run now says
PASS. The row was removed (commit cef1011), which leaves signoff/pending empty.

.. code-block:: text

   PASS  slack        items passed
           note: timed by the project's Liberty views as given, not flat: vamos_engine
   PASS  ir           2 of 2 items passed
           drop/VDD 0.19275 % (at most 1), 2.31 mV at u_engine_2
           drop/VSS 0.17033 % (at most 1), 2.04 mV at u_engine_2
           note: VDD at the 98 points of power.sources; VSS at the 100 points of power.sources
   PASS  drc          3 of 3 items passed, ran 590 KLayout rules (rule set of a release)
   PASS  lvs          11 of 11 items passed
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row vamos_canceller:levels: remove the row
   figures: setup_slack_ns=0.9776 hold_slack_ns=0.05753 power_mw=262.41 burst_cycles_over_budget=-1808
   SIGNOFF FAIL vamos_canceller (not signed off): 29 passed; failed: levels

Static drop at the top
----------------------

The top's supply pins are its whole TopMetal2 straps, so until this run sign-off fed the grid
over every strap's full length and left out the drop along the straps. The top's run now
feeds each rail at both ends of every strap on the west and east die edges, where the chip's
grid meets it (scripts/power_sources.py writes the points from the routed top, and make
signoff checks that the committed list matches).

.. list-table::
   :header-rows: 1

   * - Top's feed
     - VDD
     - VSS
   * - whole straps as ideal supplies (commit e79ea4d)
     - 0.0236%
     - 0.0221%
   * - both strap ends (this run)
     - 0.193% (2.31 mV)
     - 0.170% (2.04 mV)

Both stay well inside the top's 1%. The worst point is at u_engine_2, the engine farthest
from the middle of its straps' span. The engine's own drop, fed over its TopMetal1 pins,
is 0.020% and 0.0225%.
