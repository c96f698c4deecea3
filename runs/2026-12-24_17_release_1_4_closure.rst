Release 1.4 closure: memory and gate monitors, and the engine's outline at 53%
=============================================================================

Release 1.4 at 8f70cac met every power and timing goal, but two rows stood in
signoff/pending: the engine's main mutant draw (25 of 30 against 26, with the top's levels
check behind it) and the engine's utilization at start (52.25% against 53%). This record
gives what was tried on each, and the whole ``make signoff`` run at commit cef735a from a
clean checkout with an empty build folder (``SIGNOFF_RECORD=--record``), which built both
levels with the new outline. The commits after cef735a change checks, documents and run
records, and no design file.

The mutant row
--------------

Survivors 6 (the coefficient store's read enable stuck at 1) and 12 (burst store 0's read
enable stuck at 1, which reads in write cycles) change when and how often a memory is read,
and nothing else. A bench that sees every memory access catches both, so monitors were
written to do so, bound by module name to the two macro types, to the kit's gate cell and to
vamos_engine (tests/checks/monitor_bindings.sv). On the RTL they judged all 138 complete
bursts of the 11 bench runs, and every burst gave the same counts.

.. list-table::
   :header-rows: 1

   * - Memory
     - Reads a burst
     - Writes a burst
   * - burst store being processed
     - 1,091
     - 156
   * - burst store taking the next job
     - 0
     - 156 a job
   * - residual store
     - 840
     - 312
   * - coefficient store
     - 3,692 (port B)
     - 2,370 (port A)

The first attempt put the monitors into sign-off's bench lists (design.json and
designs/vamos_engine.json). ``signoff run signoff/vamos_engine.toml --only design,bench``
then failed its design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/monitor_bindings.sv:2 bind vamos_engine, tb/monitor_bindings.sv:10 bind RM_IHPSG13_1P_256x48_c2_bm_bist, tb/monitor_bindings.sv:23 bind RM_IHPSG13_2P_256x32_c2_bm_bist, tb/monitor_bindings.sv:36 bind sg13g2_slgcp_1

Sign-off's bench may not reach inside the design (``signoff help function``, design), and a
bind does. A change that lies only in a macro's pins can therefore be seen by no run that
sign-off makes, and only its set-aside analysis could replace such a mutant. That analysis
was run again at this tree with the same seed (``signoff run signoff/vamos_engine.toml
--only mutants`` at b45adf7): 25 of 30 caught, with the same survivors 3, 6, 12, 27 and 28,
each proof stopping at its limit. Sign-off's gate simulations also write the kit's cells as
logic, so a monitor bound to the gate cell finds no cell there. The monitors were taken out
of the bench and stand beside it in the project's runs, and the row stays in signoff/pending
as a row of the command, with this reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make schedule-monitors``, RTL, 11 runs (CI)
     - 11 pass, 138 bursts judged
   * - ``make schedule-monitors-netlist``, the engine's synthesized and final netlists of the
       8f70cac build, 11 runs each, the final one again from a random start
     - 33 pass, with the same bursts, in 30 minutes
   * - ``make schedule-monitors-fails``, first_access run
     - each case fails with its message

.. code-block:: text

   caught test=first_access: ... MEMORY engine 0 cycle ... coefficient_store: read outside every burst
   caught test=first_access: ... MEMORY vamos_canceller_tb.dut.u_engine_0.u_burst_store_0.u_macro.u_access_monitor: read in a write cycle
   caught test=first_access: ... EDGES engine 0 cycle 6 equalizer: gated edge outside every burst
   caught test=first_access: ... EDGES engine 0 cycle 6 solver: gated edge outside every burst
   caught test=first_access: ... EDGES engine 0 cycle 6 product_0: gated edge outside every burst
   caught test=first_access: ... MEMORY engine 0: no access table tests/cases/memory_access/schedule.txt

The first two cases are sign-off's engine survivors 6 and 12 as patches (the same ones that
``make mutant-proofs`` proves), the fourth and fifth the top's survivors 4 and 17.

The eight test-enable mutants of ``make clock-gate-mutants`` were listed with the argument
that the scan shift simulation would catch them. They now run through it: each ties the SCE
pin of its gate cells to 0 in a copy of the placed engine's netlist, which is what synthesis
makes of the RTL line, since the wrapper's test input goes straight to that pin. Seven fail
the shift run as ``make scan-shift-engine`` runs it. The tap read gate's does not, because the
canceller's enable register is set in reset and stored inverted, so a chain of zeros holds
that gate open; a second shift run from a random register state with chain 0 filled with
ones catches it. The target now catches 92 of 94 and lists only the two redundant tap read
terms.

The engine's outline
--------------------

The derive mode of the engine's floorplan script now keeps the frozen outline's shape and
solves the core for 53% of the gated netlist's 988,157 um2 with the macros, on whole rows and
sites (``make engine-outline``). The result is frozen in the script.

.. list-table::
   :header-rows: 1

   * -
     - Outline (um)
     - Core (um)
     - Utilization at start
   * - 8f70cac
     - 1,596.00 x 1,198.26
     - 1,588.32 x 1,190.70
     - 52.25%
   * - cef735a
     - 1,583.52 x 1,190.70
     - 1,575.84 x 1,183.14, 3,283 sites by 313 rows
     - 53.00%

The top keeps its die, its pins from flow/top/pins.txt, its keep-out, its band of
161.70 um and the engines' arrangement, and places the engines from the new LEF. The
channel between the north engines stays 10.08 um. A trial that gave the band the freed
height (176.82 um) let the placer pull the reorder buffer's egress stage into the band: 523
nets crossed it instead of 406, global route reported 1,035 congestion markers instead of
121, and setup fell from +0.806 to +0.672 ns at route. The freed 107,703 um2 went to the
south pocket (25,012 um2), which held all of release 1.4's vertical hot spots, the east
pocket (19,205 um2) and a strip along the north edge (floorplan document, Area freed by the
1.4 outline).

Results
-------

From ``make signoff`` at cef735a (runs/verdicts.txt and runs/signoff.csv, renewed), against
release 1.4's run at 8f70cac.

.. list-table::
   :header-rows: 1

   * -
     - 8f70cac
     - cef735a
   * - engine setup at slow, hold at fast
     - +0.211 ns, +0.052 ns
     - +0.206 ns, +0.118 ns
   * - top setup, hold
     - +0.847 ns, +0.116 ns
     - +0.815 ns, +0.111 ns
   * - engine power, whole run (typical)
     - 26.76 mW, clock tree 4.75 mW
     - 28.15 mW, clock tree 6.09 mW
   * - engine wire length
     - 2,771,079 um
     - 2,883,225 um
   * - block power at slow, typical and fast (``make signoff-power``)
     - 105.17, 127.04, 156.86 mW
     - 109.69, 132.60, 163.70 mW
   * - engine power at slow, typical and fast
     - 22.29, 26.76, 33.11 mW
     - 23.41, 28.15, 34.82 mW
   * - flat timing, setup at slow, hold at fast
     - +0.211 ns, +0.052 ns
     - +0.205 ns, +0.103 ns
   * - stacked drop VDD, VSS, worst grid segment, typical
     - 0.111%, 0.101%, 14.9%
     - 0.107%, 0.099%, 13.4%
   * - the same at fast
     - 0.113%, 0.103%, 16.7%
     - 0.109%, 0.101%, 15.1%
   * - largest gated group after the ungated mean (``make clock-groups``)
     - +0.116 ns
     - +0.052 ns
   * - router's engine power after placement and after the tree (``make stage-power``)
     - 18.22, 22.24 mW
     - 18.28, 23.69 mW
   * - engine utilization at start
     - 52.25%
     - 53.00%
   * - sign-off verdicts
     - engine OPEN (mutants), top OPEN (levels)
     - engine OPEN (mutants), top OPEN (levels)

The denser engine's clock tree draws 1.35 mW more and its wires are 4% longer; the cause
was not traced. Every power goal still holds.

The run passed 30 of its 32 steps (runs/verdicts.txt); the two others are the whole
sign-off runs, OPEN as above. Its ``make schedule-monitors-netlist`` passed all 33 runs on
the new netlists in 1,556 s. ``make clock-gate-mutants`` at commit 8b80a9d, on the placed
engine of a CI trial of that commit, killed 92 of 94 mutants in 5.4 minutes, and a CI trial
of that commit from a clean clone passed 17 of 17 steps.
