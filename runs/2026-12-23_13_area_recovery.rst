Area recovery and release 1.1
=============================

Release 1.0's engine synthesized to 60,848 cells, and its solver held 25,228 of them, 15,769
in the seven lanes' row registers and read multiplexers. Those registers kept a second copy
of the covariance that the coefficient store already holds. Release 1.1 takes them out. The
solver now factors in place in the store, two 16-bit entries to a word, through one pipeline
of two elements on four MAC lanes (see *Solver*). The plan and a cycle-level model of the
store's ports came first, and one reader who had no part in them reviewed the changed
sections before the RTL was written (*Design review*, Review of the area recovery). Its six
findings were all in the text. The first, the hand-over of the last column in the back
substitution, also gave the model one capture register and one sum register, as the RTL has,
with a check in every step.

The engine's outline was then derived again from the new netlist at 53% utilization and
frozen at 1,596.00 x 1,198.26 um. The top's die follows it at 3,866.40 x 2,577.60 um, with
10 um edge margins, channel and keep-out gap where no wire ran in 1.0. The 160 um band
stays, since 470 nets cross it at u_engine_3's west edge (*Floorplan*, Area without cells).

make signoff at 6c057e0
-----------------------

``make signoff SIGNOFF_RECORD=--record`` ran once from a clean checkout of commit 6c057e0 with
an empty build folder (4 threads in layout, 8 in sign-off), from 10:04 to 10:41. Both levels
went from the RTL to GDS without a failed stage and with no ECO needed, and every step
passed.

.. code-block:: text

   PASS signoff-engine: SIGNOFF PASS vamos_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS signoff-top: SIGNOFF PASS vamos_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS flat-timing: PASS flat_timing: flat setup at slow and hold at slow and fast are met in func and shift (signoff)
   PASS check-power: PASS check_power: every grid segment within its DC limit (worst 16.3%), added drop within its limit
   PASS power-corners: PASS power_corners: vamos_canceller slow 135.41 mW 125.38 mA, typ 165.61 mW 138.01 mA, fast 204.12 mW 154.64 mA
   20 passed, 0 failed

``make release`` followed on the same build and passed sign-off's release bars at both
levels (``SIGNOFF PASS vamos_canceller: 31 passed``, with the record and the four goals) and
wrote the hand-off views.

make signoff at f98e06e
-----------------------

The mutants of the new draws then got their tests (verification plan, Mutants): a solver
unit bench that follows the model's store ports cycle by cycle, an equalizer unit bench, the
bench run ``spare_bank`` added to sign-off's runs, and memory models in the mutant proofs
that pair every write and address. ``make signoff SIGNOFF_RECORD=--record`` ran again from a
clean checkout of commit f98e06e with an empty build folder, from 13:30 to 14:06, and
``make release`` followed on that build.

.. code-block:: text

   PASS signoff-engine (1194 s)
   PASS signoff-top (609 s)
   PASS unit-benches: PASS unit_bench equalizer: 3 seeds
   20 passed, 0 failed
   make release rc=0

Every figure of sign-off's record came out as in the run at 6c057e0, since the layout is
the same. The top's draw now catches 17 of its 20 control mutants, the pairing copy into
both banks among them, and coverage rose to 99.3% of lines in the engine and 99.5% in the
top with the new run. Release 1.1 is this run's commit.

Before and after
----------------

Release 1.0's figures are from its ``make signoff`` at 98c9b6d, release 1.1's from the runs
above. Power is sign-off's, on the workload at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 1.0
     - 1.1
     - Goal
   * - engine cells at synthesis (sign-off's synth_cells)
     - 60,848
     - 47,083
     - 48,000 at most
   * - solver, estimator, equalizer, MAC array, canceller (hierarchy kept)
     - 25,228, 11,316, 11,206, 8,137, 2,865
     - 11,557, 11,287, 11,468, 8,492, 2,902
     -
   * - engine cell area, placed (um2)
     - 1,284,102
     - 833,573
     -
   * - engine die (um)
     - 1,831.68 x 1,394.82
     - 1,596.00 x 1,198.26
     -
   * - top die (um2)
     - 13,413,738
     - 9,966,033
     - 11,800,000 at most
   * - top area without cells (um2)
     - 2,474,856
     - 1,587,493
     -
   * - cells of all levels
     - 248,065
     - 193,329
     -
   * - block power (mW)
     - 262.4
     - 215.3
     - 262.4 at most
   * - engine power: internal, switching, clock, sequential, combinational, memories (mW)
     - 47.6, 13.2, 15.0, 36.4, 6.0, 3.5
     - 39.1, 10.0, 10.1, 28.1, 5.0, 5.9
     -
   * - engine power (mW)
     - 60.8
     - 49.1
     -
   * - setup slack, engine and top (ns)
     - +0.582, +0.978
     - +0.205, +0.904
     -
   * - hold slack, engine and top (ns)
     - +0.077, +0.058
     - +0.052, +0.111
     -
   * - flat timing: setup at slow, hold at fast (ns)
     - +0.368, +0.040
     - +0.019, +0.041
     -
   * - burst at 7 lanes (cycles)
     - 4,392
     - 5,658
     - 6,200 at most
   * - static IR: engine, top, stacked VDD and VSS (%)
     - 0.022, 0.193, 0.213, 0.193
     - 0.021, 0.153, 0.172, 0.165
     - 1, 1, 2
   * - mutants caught: engine, top (of 30), control classes (%)
     - 28, 29; 100, 95
     - 26, 30; 90, 85
     - 26 and the bars
   * - sky130 reference: setup, recovery, removal (ns)
     - +1.359, +5.971, +0.096
     - +1.439, +5.971, +0.096
     - not negative

The memories' power in the engine rose from 3.5 to 5.9 mW, because the coefficient store is
now read and written in every cycle of both solves, but the clock and register power of the
3,680 row-register bits and their clock gates (249 fewer an engine, 278 to 29) fell by more. The block's power fell by
47 mW.

What failed or was left open
----------------------------

- The first CI trial after the solver change failed ``check-power-fails``: the new power
  corners' include reused the power grid check's case variable. The variable was renamed.
- The first development run of the top's sign-off gave an error in ir, because the feed
  points of ``signoff/vamos_canceller.sources.toml`` were still those of the 1.0 die. They
  were written again from the routed 1.1 top (``make power-sources``), and the project's
  check that they match the layout passed in the run above.
- The flat setup margin at slow is +0.019 ns, on the estimator's operand register inside
  the engine (``u_estimator.operand_a[30]``), where sign-off's own engine run gives +0.205
  ns. It is met, but thin.
- The solver came out at 11,557 cells with its reciprocal root, against the plan's 7,000, and
  the engine at 47,083 cells leaves 917 below the goal.
- The store-bound solver takes the same 1,247 cycles at every lane count, so 9 and 10 lanes
  no longer meet their burst budgets (5,226 against 5,133 and 5,086 against 4,800). The
  model's tests keep both as expected failures.
- The mutants of the new draws and what each got are in the verification plan, Mutants.
  Several are argued or simulated but not proved, and the mutant proofs were found to compare
  no memory address or write; see the verification plan and the README's open list.
- Peak current and dynamic drop are not computed.
