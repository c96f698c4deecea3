make signoff at 98c9b6d and release 1.0
=======================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_THREADS=8 FLOW_THREADS=4 TOOL_THREADS=4`` ran
once in a fresh clone of commit 98c9b6d with an empty build folder. It synthesized both
levels, built them to GDS, made a whole sign-off run of each, ran the project's checks, and
built the hand-off views with their checks and the sky130 reference. All 18 steps passed in
56 minutes, 35 of them in the engine's sign-off run. Its verdicts are in runs/verdicts.txt.
The figures it recorded left runs/signoff.csv unchanged, byte for byte, so the layout and
every sign-off figure equal those of the run at commit cef1011 (record *make signoff from a
clean checkout, and release 1.0*). Commit 98c9b6d differs from cef1011 in documents, the
hand-off SDC writer and the flat-timing script's port reference, whose fix this run is the
first whole run to include.

.. code-block:: text

   PASS signoff-engine: SIGNOFF PASS vamos_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS signoff-top: SIGNOFF PASS vamos_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS flat-timing: PASS flat_timing: flat setup at slow and hold at slow and fast are met in func and shift (signoff)
   PASS check-power: PASS check_power: every grid segment within its DC limit (worst 16.1%), added drop within its limit
   PASS sky130-slack: PASS sky130_slack: setup, recovery, removal and hold met at 85 MHz, ss_100C_1v60, by sta (worst +0.096 ns)
   PASS netlist-identity: PASS netlist_identity: both netlists give the expected 3248 words
   18 passed, 0 failed

Sign-off, whole runs
--------------------

Excerpts of the two reports, with the time at which each check ended.

.. code-block:: text

   vamos_engine                                vamos_canceller
   PASS  slack        42 of 42 items, 172 s    PASS  slack        48 of 48 items,  97 s
   PASS  electrical   19 of 19 items, 166 s    PASS  electrical   19 of 19 items,  96 s
   PASS  gatesim      18 of 18 items, 607 s    PASS  gatesim      18 of 18 items, 218 s
   PASS  lvs          11 of 11 items, 674 s    PASS  lvs          11 of 11 items, 564 s
   PASS  mutants       2 of 2 items, 797 s     PASS  mutants       2 of 2 items, 751 s
   PASS  ir            2 of 2 items, 818 s     PASS  ir            2 of 2 items, 414 s
   PASS  drc           3 of 3 items, 2097 s    PASS  drc           3 of 3 items, 662 s
   PASS  goals         1 of 1 items            PASS  levels        1 of 1 items
                                               PASS  goals         2 of 2 items

.. list-table::
   :header-rows: 1

   * - Figure
     - vamos_engine
     - vamos_canceller
   * - Setup slack, slow, func (ns)
     - +0.582
     - +0.978
   * - Hold slack, fast, func (ns)
     - +0.077
     - +0.058
   * - Static IR drop, worst rail
     - 0.0225%
     - 0.193%
   * - Cells synthesized
     - 60,848
     - 15,947
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - Lines covered
     - 99.4%
     - 99.6%
   * - Power on the workload, typical
     - 60.84 mW
     - 262.41 mW
   * - Die area (um2)
     - 2,554,864
     - 13,413,738

Flat timing
-----------

The flat check ran with the top's port budgets from the top's own resolved SDC (commit
55a9acb). Worst slack in ns; *Engine alone* and *Top alone* time each level by itself, as
in the record of the first whole runs.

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
     - +0.040
     - +0.051
     - +0.040
   * - shift, slow, setup
     - +1.896
     - +17.486
     - +1.896
   * - shift, fast, hold
     - +0.040
     - +0.051
     - +0.040

Power grid
----------

Stacked drop 0.213% on VDD and 0.193% on VSS against 2% (VSS: 2.04 mV at u_engine_2 in the
top and 0.27 mV inside the engine). The worst grid segment is at 16.1% of the technology
LEF's DC limit.

Antennas at the engines' edges
------------------------------

``make antenna-strict`` (commit 530ae47) ran on the top's merged GDS of this build, outside
make signoff, which does not hold it. With a diode counted only from the layer that joins it
to the gate and every net held to the limit without a diode, none of the 31 antenna rules
gave a marker, in 35 minutes on two threads. The failing case, an inverter on 200 um of
Metal2 whose diode only Metal3 joins, passes the kit's rules and fails this check from
Metal2 up (``make antenna-strict-fails``).

Release
-------

``make release`` ran next in the same clone, on the same build: ``signoff run --release`` at
both levels, then the hand-off views, which were already up to date. At a release of over
10,000 cells sign-off leaves out the kit's extra DRC rules, which the engine's whole run
above included.

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS vamos_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vamos_canceller: 31 passed; not applicable: frozen, rebuilt, faults

The release took 28 minutes. The record check compares runs/signoff.csv with the run's
figures, and passed at both levels.
