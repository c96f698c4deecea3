Power recovery and release 1.4
==============================

Release 1.3 drew 219.96 mW at typical on the sustained workload, and each engine 50.20 mW of
it. Sign-off's instance table of that engine gave 28.09 mW to the flip-flops and 10.65 mW to
the clock tree, and 4,607 of the engine's 6,326 flops sat on the free clock, although each
unit works only in its own phases of the burst. Release 1.4 puts those registers behind
clock gates that open in the unit's phases, and rebuilds both levels from the RTL, which now
also holds release 1.3's ENGINE_STATUS.

Sources and plan
----------------

Release 1.3's RTL and bench patches went into rtl/ and tb/ first (commit 6db062d), so tb/
equals the locked bench again, and the functional ECO stage, its targets and the
vamos_canceller-eco configuration left the tree. The force check of ENGINE_STATUS and its
mutants now run on the RTL and the top's netlist (``make status-rtl status-netlist
status-mutants``). With the 1.3 RTL rebuilt as it stood, sign-off's typical power variant
of the engine measured 50.203 mW and failed the new goal of 40.0 mW, as it should.

The plan's section *Clock gating* came before the RTL (commit 2f667c9). It gave the 1.3
power by unit and class from ``make power-units``, the 20 new gates of each engine with the
registers each covers and its enable, the open cycles per burst from the model's schedule,
and an estimate of 30 mW an engine. ``make memory-access`` counted every memory's accesses on
the workload: no macro is enabled without an access, and the only waste is 28 weight reads a
burst that the equalizer issues in filter cycles with no block loaded, and 24 repeated sample
reads a pass, under 0.03 mW together, which the RTL keeps.

RTL and first layout
--------------------

The phase sequencer keeps one registered enable for each of the estimator, solver, equalizer
and canceller, which rises with the unit's start pulse, falls four cycles after its phase and
is set by reset. The equalizer with its detector and traceback sits behind one gate, the
solver, estimator and canceller put every register that ran on the free clock behind a gate
of their own, and the MAC array gates each lane's product and accumulator by their load
enables and its chain by capture and shift (commit 3a07310). The locked bench passed at both
levels with 5,658 cycles a burst.

The first layout of the gated engine (a build of commit 3a07310, before the gates were
placed) gave sign-off's typical power variant 26.175 mW for the engine and 124.71 mW for the
block. Its route stage read +0.204 ns of setup and +0.125 ns of hold at fast.

Gate placement and the tree
---------------------------

Global placement left gates up to 961 um from their registers. The placement stage now moves
each gate to its registers' centroid before legalizing (commit 0ce6d0d), and all end within
7 um of it. ``make clock-groups`` then reads the arrival of every gated group on the routed
engine. The large groups land within 13 ps of the ungated registers' mean, and the small
ones later, because the tree builder balances them on estimated wires and extraction moves
them about 40 to 60 ps.

.. code-block:: text

   clock groups: 49 gates, 5998 registers behind them, 348 ungated, 5 macro pins, 0 other loads on the tree
   clock groups: ungated mean 1.357 ns at slow, registers from 1.274 to 1.483 ns
   clock groups: largest offset +0.116 ns (u_solver.g_row[2].u_gate.u_cell), largest spread 0.192 ns (ungated)
   clock groups: enable setup 1.388 ns at slow (u_solver.g_row[7].u_gate.u_cell), hold 0.289 ns (u_mac_array.g_lane[5].u_accumulator_gate.u_cell at fast)
   PASS clock_groups: vamos_engine: 49 gates within 0.150 ns of the ungated mean, enables met

.. list-table::
   :header-rows: 1

   * - Gated group
     - Registers
     - Offset from the ungated mean at slow (ns)
   * - equalizer
     - 1,789
     - -0.013
   * - solver
     - 827
     - -0.007
   * - estimator
     - 697
     - +0.005
   * - canceller
     - 333
     - +0.009
   * - solver rows, 21 gates
     - 23 each
     - +0.061 to +0.116
   * - estimator edge window
     - 240
     - +0.063

Release 1.3's engine, read the same way, had its groups from -0.032 to +0.087 ns, the late
ones also the solver's rows. Four ways of pulling the small groups in were tried on the
layout and left out, since none held after extraction: building the tree without insertion
delay, wider clock wires, upsizing the buffers under a late gate, and a delay buffer fed from
a higher level of the tree, one net at a time, which balanced at the tree stage and was
still +0.117 ns late after routing. repair_clock_tree on the routed 1.3 engine brought the
worst group from +0.085 to +0.058 ns but changed 853 tree cells and broke the skew bound.
The report therefore holds a group's mean to the tree's own skew bound of 0.15 ns.

``make stage-power`` reads the router's power of the engine after placement and after the
tree, on the activity of sign-off's typical power run. It gave the first look at each step
before routing:

.. list-table::
   :header-rows: 1

   * - Stage, typ_1p20V_25C, the router
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - placed
     - 28.15
     - 18.22
   * - after the tree
     - 39.11
     - 22.24

The router reads the flops' clock pins lower than sign-off does (integration notes, *Power at
each corner*), so the stage figures are for comparing steps, and sign-off's routed figure is
the release's.

Review and tests
----------------

The reader of the power plan found four faults (*Design review*, Review of the power
recovery, findings 36 to 39). The one that counted was that a gate held open below the
sequencer's enable register passed every check, among them the equalizer's, which alone
would have left the engine under its power goal. The gated edge monitor (``make
gated-edges``) now watches all 80 gated clocks on three bench runs, fails on any edge outside
its enable's cycles, and counts every gate's edges in each of the workload's 56 bursts, which
all equal the plan's table. ``make clock-gate-mutants`` catches 84 of 94 mutants of the new
lines and lists ten. The store read proofs failed inside the equalizer once its registers
could hold for longer than the proof's step, and now close with the gates held open while
work is in flight, under invariants proved in each design alone.

The make signoff run
--------------------

The first ``make signoff SIGNOFF_RECORD=--record`` run, from a clean checkout of commit
0ce6d0d, gave the engine's figures of this record. Reading its top showed that the rebuilt
top had placed 141 of its 202 signal pins at new positions within their spans, since the
pin placer follows the new netlist. The floorplan now places every pin from a table written
from release 1.3's final DEF (flow/top/pins.txt, commit a275c01), and the top's final DEF
gives that table back exactly. The run from commit 172ac8f then failed the top's gate
simulation from a random start:

.. code-block:: text

   fail final/test=workload: fails from seed2: %Error: estimator.sv:983: Assertion failed in vamos_canceller_tb.dut.u_u_engine_0.u_estimator: 'assert' failed.

That start held the engine's reset low from time 0, with no falling edge, while the
estimator's enable came up 0. The gated registers then took no reset in simulation, and a
drain check of release 1.3 fired on their undefined state at 11 ns. In silicon the
asynchronous reset acts on its level. The units' assertions now count from the first edge of
their own clock with reset low (commit 8f70cac), which changes no netlist, and the gate
simulation of that layout passed 22 of 22.

``make signoff SIGNOFF_RECORD=--record`` then ran once from a clean checkout of commit
8f70cac with an empty build folder. Its synthesized netlists and final DEF files equal those
of the run at 172ac8f, and its engine's those of the run at 0ce6d0d.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 618 s
   SIGNOFF OPEN vamos_engine (not signed off): 28 passed; open: mutants
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN vamos_canceller (not signed off): 29 passed; open: levels
   failed steps: signoff-engine signoff-top
   ci: 29 passed, 2 failed

The engine passed every check but its main mutant draw, and the top every check but levels,
which waits on the engine. The draw moved with the estimator's and solver's text and picked
``delay_mode[0]`` inverted, a mutant that swaps the two steps of each leaving product's
correction without changing their sum, and that every bench run and a trace of all top
outputs over 72 runs (``make mutant-trace-survivors``) leave equal. Sign-off's proof of it
and of the two memory read-enable survivors, which the project's proofs show change no port
(``make mutant-proofs``), stops at its 20 s CPU limit in every case, and raising the
engine's patience from 3 to 10 left the draw at 25 of 30, so the limit is fixed. The row
stands in signoff/pending as a fault of the command, which makes both runs OPEN.

The project's floorplan check reports one open item: the engine starts at 52.25% of its frozen core,
against 53% within 0.5 points. The MAC array's gates took the place of its lanes' load-enable
logic and the buffers of those enables, and the synthesized engine fell from 47,083 to
45,429 cells by sign-off's count. The outline stays as frozen and nothing was added, and the miss is listed.

Every other step passed, among them sign-off's power and drop at three corners, the
project's stacked drop and current check, flat timing, scan shift through every chain of
both levels, the four-state run, sky130 slack (+1.139 ns), netlist identity, the force check
on the top's netlist, the clock groups, the edge monitor and the gate mutants.

Before and after
----------------

Engine at typ_1p20V_25C, sign-off's whole runs (release 1.3: the 1.2 engine that its ECO top
used; release 1.4: ``make power-units``):

.. list-table::
   :header-rows: 1

   * - Unit or class
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - equalizer, flops
     - 9.74
     - 2.34
   * - solver, flops and gates
     - 5.64
     - 2.77
   * - estimator, flops and gates
     - 4.84
     - 1.93
   * - MAC array, flops and gates
     - 4.08
     - 1.94
   * - canceller, flops and gates
     - 2.04
     - 0.21
   * - burst bank, store wrappers' registers, sequencer
     - 1.81
     - 1.92
   * - memories
     - 5.93
     - 5.93
   * - clock tree
     - 10.65
     - 4.61
   * - other logic
     - 5.47
     - 5.13
   * - engine
     - 50.20
     - 26.76

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - block power, slow, typical, fast (mW)
     - 179.12, 219.96, 270.47
     - 105.17, 127.04, 156.86
   * - engine power, slow, typical, fast (mW)
     - 40.94, 50.20, 61.78
     - 22.29, 26.76, 33.11
   * - engine setup at slow, hold at fast (ns)
     - +0.239, +0.127
     - +0.211, +0.052
   * - top setup at slow, hold at fast (ns)
     - +0.944, +0.124
     - +0.847, +0.116
   * - flat setup at slow, hold at fast (ns)
     - +0.239, +0.124
     - +0.211, +0.052
   * - engine cells, synthesized
     - 47,083
     - 45,429
   * - clock gates in an engine
     - 29
     - 49
   * - engine clock tree cells (of them sg13g2_buf_4)
     - 1,086 (658)
     - 1,162 (755)
   * - stacked drop, typical, VDD and VSS
     - 0.177%, 0.171%
     - 0.111%, 0.101%
   * - engine utilization at start
     - 53.0%
     - 52.25%

The top's own cells drew 19.15 mW in release 1.3 and 19.99 mW now, of which its clock tree
7.56 mW against 6.70 mW, since the top's tree was built again for the engines' new views.

Not run or not met
------------------

``make release``, run from a clean checkout of 8f70cac, stopped at the engine's release bars
on the mutant row, which a release may not hold open, and on the record check, whose
runs/signoff.csv was still release 1.3's before this run renewed it. A CI trial from a clean
clone of 8f70cac passed 16 of 16 steps in 16 minutes.
The mutant proofs (``make mutant-proofs``, 27 minutes) ran case by case and not in this run.
The strict antenna check found no marker in the top's merged GDS of the run at 172ac8f, whose
final DEF this run reproduces. Peak current and
dynamic drop are not computed.
