All-ones start, second whole engine run and the RTL freeze
==========================================================

The first whole runs left gate simulation failing from the all-ones start. The core reset
reaches the logic through a three-stage synchronizer, so from that start the synchronized
reset stays high for three core_clk edges while every register holds 1. The memory wrappers'
collision checks and the checks in the estimator, canceller and traceback fired in those
edges, on state that no reset had touched. The AHB protocol run also read shadow entry 6
before writing it, and the shadow is undefined after power-up.

Each check now waits for an assertion-only flag that its module's reset sets when it is
seen low (synthesis warns that the flag's start value is not held, FLOW-061, and drops it,
since nothing but the assertions reads it). The wrappers take their user's reset for the
flag. The AHB protocol run writes entry 6 before reading it. With these changes (commit
dc880e7) all nine bench runs passed in Verilator from all ones and from three random starts
of the RTL, and sign-off's gatesim of the engine passed 18 of its 19 items. The other was
the pending row that listed the fault, which has gone.

Second whole run of the engine
------------------------------

RTL and flow as at dc880e7, 8 threads in layout, ``signoff run signoff/vamos_engine.toml
-j 8 --record``. The layout figures equal those of the first route, since the netlist
changed only in the wrappers' unread reset ports.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 4220 s
   PASS  lvs          11 of 11 items passed
   OPEN  size         1 of 2 items passed
           fail cells: 58397 cells (at most 54000), buffers and ties aside; 36000 planned
   FAIL  gatesim      18 of 19 items passed
           fail pending/*: nothing fails under the pending row vamos_engine:gatesim: remove the row
   FAIL  record       0 of 1 items passed
           note: 14 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.51603 hold_slack_ns=0.074623 power_mw=63.119 ...
   SIGNOFF FAIL vamos_engine (not signed off): 26 passed; failed: gatesim, record; open: size

DRC ran with the kit's extra rules and took 70 minutes of the 75. gatesim and record failed
only on their stale pending rows.

The mutant draw changed with the RTL's text and left three survivors. The estimator's
``energy_length > 14`` stuck at 1 showed a gap in the tests: no burst was faint enough to
need no normalizing shift. The saturation run now ends with such a burst (samples within
about 20 of zero), and a Verilator run of the mutant fails it on the first soft word of that
burst. The coefficient store's read enable stuck at 1, and the single-port store's read
enable stuck at 1, pass all nine runs (the first with the assertions left out, as sign-off
runs mutants). They are described in the verification plan.

Engine size
-----------

Three synthesis settings were tried on the engine against the size limit, each from the
same RTL, before the freeze.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Change
   * - as committed (registers kept by name)
     - 60,899
     -
   * - area goal
     - 60,899
     - none
   * - register policy free
     - 59,650
     - -2.1%
   * - AND-OR cells a22oi and a221oi barred
     - 64,190
     - +5.4%

A synthesis that keeps the hierarchy puts 24,100 cells in the solver (8,700 in its
controller and 15,400 in the seven lanes' row registers and read multiplexers), 11,300 in
the estimator, 11,400 in the equalizer with its detector and traceback, and 8,200 in the
MAC array. None of the settings closes the 8% gap, and the register policy must stay for
sign-off's rtl check. The engine needs a smaller architecture, which is a plan change, so
the size stays listed.

Repeatability
-------------

A second build of the engine from the same commit in another work tree, at the same thread
count, gave the same synthesized netlist, final DEF, LEF and Liberty views, byte for byte,
and the same top DEF. The GDS files differed in 2,142 bytes, all timestamps. The merge now
writes none, and two merges of the same DEF give the same file.

make signoff
------------

``make signoff SIGNOFF_RECORD=--record`` ran once from commit e79ea4d in a second work tree
(8 threads in layout and sign-off). It rebuilt both levels, made a whole sign-off run of
each and ran the project's checks. Its verdicts are in runs/verdicts.txt, and its figures in
runs/signoff.csv. No lock folder lies beside that work tree, so sign-off gave lock as not
applicable there. CI's lock step passed at the same content.

.. code-block:: text

   FAIL signoff-engine: SIGNOFF OPEN vamos_engine (not signed off): 26 passed; open: size
   FAIL signoff-top: SIGNOFF OPEN vamos_canceller (not signed off): 28 passed; open: levels
   PASS floorplan-check, scan-shift, xstate-check, flat-timing, check-power
   FAIL sky130-slack: WNS -415.199 ns (recovery -415.199)
   FAIL netlist-identity: ihp: the run left no complete stream

The engine's run passed everything but its size, DRC with the kit's extra rules included.
The top's run passed 28 checks, among them slack (setup +0.771 ns, hold +0.043 ns over
every mode and corner), gatesim from every start, DRC with the rule set of a release, LVS
with the engine taken as clean from its own run, crossings, structure, equiv, rtl, ir,
coverage and mutants. Its levels check stays open while the engine's run says OPEN.

The netlist identity step failed to compile: its capture module still loaded the bench's
vectors with the drivers' old load arguments. The second load is gone (commit 32f8d09),
and ``make netlist-identity`` on the same netlists then gave the expected 3,248 words from
both kits. The sky130 step fails as before (see the pending list).

Flat timing read the sign-off runs' netlists and extraction.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup flat (engine, top alone)
     - Hold flat (engine, top alone)
   * - func, slow
     - +0.385 (+0.385, +0.672)
     - +0.196 (+0.196, +0.219)
   * - func, fast
     - +2.363 (+2.546, +2.445)
     - +0.025 (+0.065, +0.025)
   * - shift, slow
     - +1.099 (+17.235, +1.099)
     - +0.196 (+0.196, +0.219)
   * - shift, fast
     - +4.880 (+19.409, +4.880)
     - +0.025 (+0.065, +0.025)

Each cell gives the worst slack in ns, and the figures in parentheses are the two levels
timed alone. *Flat* is the top's netlist with the four engines linked in as netlists, the
top's SPEF on its own nets and the engine's SPEF read under each engine instance, timed
with the top's SDC and propagated clocks. *Engine* is the engine's netlist alone with its
own SDC, so its ports sit at their budgets. *Top alone* is the top's netlist with the
engine's Liberty view in place of each engine. All three read the sign-off runs' netlists and
extraction.

The flat table gives the engine +0.385 ns at func, slow, where the engine's own sign-off run
gives +0.516 ns. The netlist, the extraction and the SDC are the same. The difference is the
Liberty. The flat check reads the kit's cell library from libs.ref, which the flow also
uses, and sign-off reads the copy in the flow's platform folder, whose slow-corner tables
differ. Timing the same engine netlist and SPEF alone with each library gave +0.386 ns with
the kit's and +0.501 ns with the platform's (worst reg-to-reg path, u_solver lane 1
read_data). With the platform's library the worst path is the recovery path from rst_n at
+0.501 ns, which sign-off reports at +0.516 ns. The 15 ps left between those two were not
traced. The flat check keeps the kit's library, since it is the more pessimistic of the two.

The flat run is never worse than the worse level alone, but for setup at the fast corner,
which is not judged there. The power check found every grid segment within 11.3% of the
technology LEF's DC limit and a stacked drop of 0.029% (VDD) and 0.026% (VSS). Both levels
are fed at their pins, the engine over its TopMetal1 straps and the top at the TopMetal2
strap ends, which sign-off takes as ideal supplies.
