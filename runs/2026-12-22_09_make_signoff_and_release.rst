make signoff from a clean checkout, and release 1.0
===================================================

``make signoff SIGNOFF_RECORD=--record`` ran once in a fresh clone of commit cef1011 with an
empty build folder (8 threads in sign-off, 4 in layout and synthesis). It rebuilt both levels
from the RTL to GDS, made a whole sign-off run of each, ran the project's checks, and built
the hand-off views with their checks and the sky130 reference. It took 2 h 6 min, 83 minutes
of it in the engine's run, whose DRC with the kit's extra rules ran alone on one core for
most of that time. Its verdicts are in runs/verdicts.txt. The figures it recorded equal
runs/signoff.csv as committed from the closure runs, byte for byte.

.. code-block:: text

   PASS signoff-engine: SIGNOFF PASS vamos_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS signoff-top: SIGNOFF PASS vamos_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS check-power: every grid segment within its DC limit (worst 16.1%), added drop within its limit
   PASS sky130-slack: setup, recovery, removal and hold met at 85 MHz, ss_100C_1v60, by sta (worst +0.096 ns)
   PASS netlist-identity: both netlists give the expected 3248 words
   FAIL flat-timing: flat hold -0.003 ns in func at fast (signoff)
   17 passed, 1 failed

Flat timing
-----------

The failing path ran from egress_ready into the reorder buffer's freed register. Its hold is
+0.040 ns in the top's own sign-off run. In the flat run the top's SDC resolved its port
budgets against the mean clock arrival over every register it could see, the engines'
included, and the engines' deeper trees put the reference pin inside u_engine_2 at 0.917 ns,
about 0.5 ns later than the top's own registers. The external launch moved late with it.

.. code-block:: text

   0.000    0.917 v input external delay
   0.011    0.928 v egress_ready (in)
   ...
   0.000    1.150 v u_reorder_buffer.freed[0]$_DFF_PP0_/D
            1.153   data required time
           -0.003   slack (VIOLATED)

The specification counts a port budget from the mean arrival at the block's port registers,
which is what the top's sign-off run and its timing model use, so the check was wrong, not the
layout. The top's own session now writes the SDC as it resolved it, and the flat session
reads that (commit 55a9acb). The faulty case, a hold miss across the engine's edge, still
fails. ``make flat-timing`` at that commit, on the same build and sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat
     - Engine alone
     - Top alone
   * - func, slow, setup
     - +0.368
     - +0.369
     - +0.955
   * - func, slow, hold
     - +0.161
     - +0.189
     - +0.161
   * - func, fast, hold
     - +0.040 (-0.003 before)
     - +0.051
     - +0.040
   * - shift, slow, setup
     - +1.896
     - +17.486
     - +1.896
   * - shift, fast, hold
     - +0.040 (+0.006 before)
     - +0.051
     - +0.040

So the one clean run of ``make signoff`` did not pass every project check in one go. The
flat check passed when run again after its fix, on that run's build. A second whole run at
the fixed commit was not made.

Power grid
----------

With the top fed at its strap ends, the project's power check gives a stacked drop of
0.213% on VDD (2.31 mV at u_engine_2 in the top plus 0.24 mV inside the engine) and 0.193%
on VSS, against 2%. The worst grid segment is at 16.1% of the technology LEF's DC limit,
up from 11.3% with the straps taken as ideal supplies.

Release
-------

``make release`` ran in a second clone at commit aa0da36, whose layout equals that of
cef1011 (the commits between change documents, the hand-off SDC writer and the recorded
figures). ``signoff run --release`` passed at both levels, and the hand-off views were built.
At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the
engine's run in make signoff included.

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS vamos_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vamos_canceller: 31 passed; not applicable: frozen, rebuilt, faults

A first release run at cef1011 had failed on record alone, since runs/signoff.csv still held
the figures from before the covariance change (bench_burst_cycles 4,392 against 5,008 and the
engine's power 60.84 mW against 63.12 mW). The file was renewed from the closure runs before
the release ran again.
