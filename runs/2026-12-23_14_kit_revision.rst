Kit revision and release 1.2
============================

Release 1.1 was closed on one Liberty revision and signed off on another. Synthesis, every
layout stage, the flat check, the hand-off views and the router's corner power read the
kit's own views (standard cells revision 0.1.4). Sign-off had no ``[[corner]]`` entry, so it
read the open flow platform's copies (revision 0.1.3) for the cells and for the 256x48
memory. Its engine run gave +0.205 ns of setup. The project's flat check gave +0.019 ns,
and the 1.1 record put that down to the hierarchy, but its own table gave the engine alone
+0.019 ns as well, a gap of 0.000. Release 1.2 signs off on the kit's revision and closes
with margin against it. The function, the RTL, the testbench and the outlines are those of
release 1.1.

Cause
-----

The same 1.1 engine layout was read by sign-off's timing check with each revision on the
same extraction, once in the release's own sign-off run and once with the kit's Liberty at
all three corners through ``[[corner]]`` and ``[[macro]]`` lib entries (``signoff run ...
--only timing``). The worst path is the estimator's operand selection, from
``u_estimator.delay_offset[7]`` to ``u_estimator.operand_a[30]``, through an inv_4, five
o21ai_1 and nand2_1 stages and a nand4_1, nor4_1, nand4_1 chain at 0.58 to 0.83 ns slew.

.. list-table::
   :header-rows: 1

   * - 1.1 layout, sign-off's timing check
     - Platform Liberty (0.1.3)
     - Kit Liberty (0.1.4)
   * - engine setup at slow, func (ns)
     - +0.205
     - +0.019
   * - engine hold at fast (ns)
     - +0.052
     - +0.041
   * - top setup at slow, func (ns)
     - +0.903
     - +0.885
   * - top hold at fast (ns)
     - +0.111
     - +0.087

*Kit views* gives the comparison of the two revisions (``scripts/compare_kit_views.py`` on
the 1.1 build). The cells' delay and constraint tables are equal within 0.1 ps at the same
load and slew. What changed are the input pins' capacitance ranges, which 0.1.3 gives as one
value and 0.1.4 as a range whose top is about 10% above it. The timer takes the top of the
range for setup, so every load on the path grew, and the data path came out 161 ps slower
(inv_4 +10.1 ps, the o21ai_1 stages +8.5 to +18.7 ps, the nand4_1, nor4_1, nand4_1 chain
+6.6, +4.9 and +4.5 ps).

A second fault was in the flow's own wires, and it is why the flow left a path at +0.019 ns
while it believed it had 0.29 ns. The flow's route stage read that same path at +0.292 ns
with the kit's Liberty. Two differences from sign-off's extraction made up the rest:

* The platform's wire values, which the flow sources for its estimates, set every via cut to
  a tenth of the technology LEF's resistance (2 ohm instead of 20 on Via1 to Via4), and
  extraction then read these values from the database. Sign-off sets the LEF's values
  before it extracts. On the 1.1 engine the output net of the first nand4_1 had 120 ohm in
  the flow's SPEF and 223 ohm in sign-off's. (The message of commit 595be84 gives the
  database's value as 0.002 ohm. That was read in a session without Liberty units. With
  the Liberty loaded, as in the flow, it is 2 ohm.)
* Sign-off times the slow corner with maximum RC and the fast one with minimum RC, the
  nominal capacitance times 1.12 and 0.88 (``*C_UNIT 1.12 PF`` in its slow SPEF). The flow
  read one nominal SPEF at every corner, and so did the engine's timing views.

The router's corner power was 23% below sign-off's at typical for a reason of its own,
which the revision does not explain (see *Power* below).

What changed
------------

* Sign-off reads the kit's Liberty at all three corners, for the cells and both memories, at
  both levels (``[[corner]]`` and ``[[macro]]`` lib entries in the configurations). The
  physical views stay the platform's technology and cell LEF, since the kit's technology
  LEF names a TopVia1 generate rule that the platform's lacks. The cell LEFs differ only in
  their bus-bit characters, the 256x48 LEF is the same file, and the streamed GDS is the
  kit's. *Kit views* lists the five technology LEF rules that differ and shows that none of
  them binds the layouts. Sign-off's DRC checks the streamed geometry with the kit's deck
  either way.
* The flow's estimates take the technology LEF's via resistance, and its extraction sets
  them in the database as sign-off does. The slow and fast corners scale the capacitance by
  1.12 and 0.88, in the wire estimates and in each corner's SPEF, which the engine's timing
  views and the hand-off views read.
* Setup repair at the clock tree and at global route aims at 0.15 ns. The routed stage
  repairs again if setup is under the goal of 0.10 ns, and the scripted ECO stage repairs to
  0.12 ns on sign-off's parasitics.
* Both configurations hold ``setup_slack_ns`` to at least 0.10 as a goal, and the flat check
  holds flat setup in func at slow to 0.10 ns (``FLAT_SETUP_GOAL``).
* Power and drop at every corner come from sign-off's own power and ir checks
  (``make signoff-power``), and the stacked drop and current check runs at typical and at
  the corner of highest power (``make signoff-power-check``).

The first rebuild with these changes met every goal, so no second attempt was needed and no
ECO ran. The flow's route stage read the engine at +0.175 ns and sign-off at +0.239 ns, so
the flow now errs on the safe side by 0.06 ns, where it was 0.27 ns optimistic.

make signoff at 8cc7b14
-----------------------

``make signoff SIGNOFF_RECORD=--record`` ran once from a clean checkout of commit 8cc7b14
with an empty build folder (8 threads in layout and sign-off, 4 in synthesis), from 19:14 to
20:11, and ``make release`` followed on the same build. Both levels went from the RTL to GDS
without a failed stage, and every step passed. The GDS of both levels has the same SHA-256
as the one of the working build on which the strict antenna check ran (no marker in 31
rules, 26 minutes on four threads).

.. code-block:: text

   PASS signoff-engine: SIGNOFF PASS vamos_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS signoff-top: SIGNOFF PASS vamos_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS signoff-power: PASS signoff_power: vamos_canceller slow 179.12 mW 165.85 mA, typ 219.95 mW 183.29 mA, fast 270.47 mW 204.90 mA; highest at fast
   PASS signoff-power-check (typ: stacked 0.177% VDD, 0.171% VSS, worst segment 15.8%; fast: 0.179%, 0.173%, 17.6%)
   PASS flat-timing: PASS flat_timing: ... setup in func at slow at least 0.10 ns (signoff)
   PASS check-power: PASS check_power: every grid segment within its DC limit (worst 15.8%), added drop within its limit
   21 passed, 0 failed

``make release`` passed sign-off's release bars at both levels on the same build, from 20:11
to 20:34 (``SIGNOFF PASS vamos_engine: 30 passed``, ``SIGNOFF PASS vamos_canceller: 31
passed``, with the record and the goals), and wrote the hand-off views.

Sign-off's record check failed in a working run before the record was renewed, on the
engine's cell area (+3.2%) and power (+2.3%) and the top's power (+2.2%). This run renewed
runs/signoff.csv. The goals passed at both levels: engine synth_cells 47,083 (at most
48,000), top die 9,966,033 um2 (at most 11,800,000) and power 219.95 mW (at most 262.4), and
setup_slack_ns +0.239 and +0.943 ns (at least 0.10). Mutants, coverage and bench runs are as
in release 1.1: 26 of 30 and 18 of 20 caught in the engine, 30 of 30 and 17 of 20 at the
top, lines 99.3% and 99.5%.

Before and after
----------------

Release 1.1's figures are those of its ``make signoff`` at f98e06e (platform Liberty) and of
the timing and power checks of sign-off run on the same layout with the kit's Liberty.
Release 1.2's are from the run above. Power is sign-off's, on the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.1, platform Liberty
     - 1.1, kit Liberty
     - 1.2, kit Liberty
     - Goal
   * - setup slack at slow, func: engine, top (ns)
     - +0.205, +0.903
     - +0.019, +0.885
     - +0.239, +0.943
     - 0.10 at least
   * - hold slack: engine, top (ns)
     - +0.052, +0.111
     - +0.041, +0.087
     - +0.127, +0.124
     - 0 at least
   * - flat check: setup at slow, hold at fast (ns)
     - not run
     - +0.019, +0.041
     - +0.239, +0.124
     - 0.10, 0 at least
   * - block power at slow, typical, fast (mW)
     - typical only, 215.3
     - 176.9, 217.3, 267.1
     - 179.1, 220.0, 270.5
     - 262.4 at typical at most
   * - engine power at slow, typical, fast (mW)
     - typical only, 49.1
     - 40.4, 49.6, 60.9
     - 40.9, 50.2, 61.8
     -
   * - current per rail at slow, typical, fast (mA)
     - typical only, 179.4
     - 163.8, 181.1, 202.3
     - 165.9, 183.3, 204.9
     -
   * - static IR at typical: engine, top (%)
     - 0.021, 0.153
     - not run
     - 0.024, 0.157
     - 1, 1
   * - stacked drop, VDD and VSS: typical; fast (%)
     - 0.172, 0.165; not run
     - 0.174, 0.167; 0.177, 0.168
     - 0.177, 0.171; 0.179, 0.173
     - 2
   * - worst grid segment against its DC limit: typical; fast (%)
     - 16.3; not run
     - 16.6; 18.5
     - 15.8; 17.6
     - 100
   * - engine cells: synthesis, placed (sign-off)
     - 47,083, 53,153
     - the same
     - 47,083, 55,826
     - 48,000 at synthesis at most
   * - cell area: engine, top's own (um2)
     - 833,573, 536,315
     - the same
     - 860,359, 533,515
     -
   * - die (um2)
     - 9,966,033
     - the same
     - 9,966,033
     - 11,800,000 at most

The column of 1.1 on the kit's Liberty comes from sign-off's timing check on the 1.1
layout and from the power variants of ``make signoff-power`` run on copies of that build.
The engine's repair added 2,673 placed cells (5.0%) and 26,786 um2 of cell area (3.2%), and
the engine's power rose 0.6 mW at typical, so the block's rose 2.7 mW on top of the 2.0 mW
that the kit's pin capacitance adds to switching power. Hold rose at both levels, since the
flow's fast corner now reads the smaller capacitance and repairs hold to 0.1 ns against it.

Power
-----

The router's power (``make power-corners``) read the kit's Liberty in release 1.1 too, and
was still 49.7 mW below sign-off's at typical. On the 1.1 netlist, parasitics and activity,
the difference lies in the flip-flops' internal power: 11.26 of the 11.30 mW in each engine
and all of the 4.49 mW in the top's own cells. Switching power, leakage, the clock tree's
cells and the memories agree. The flip-flop's clock pin has seven internal power tables
with conditions and one without. Sign-off's power check adds the one without a condition at
every clock edge (14.12 mW in an engine, found by deleting it from a copy of the library),
while the router counts 3.77 mW of it, as a default for states that no condition covers.
The Liberty revision does not explain the gap: the flip-flops' power tables are the same in
0.1.3 and 0.1.4, and both tools annotated every pin. Sign-off's figure is the release's.
Which reading is right is not settled without a circuit simulation of the cell.

On the kit's Liberty the two tools also differ in switching power at typical, by 4.6% in
the engine (10.16 against 10.64 mW): sign-off takes the pins' capacitance ranges, which
0.1.4 widens, and the router their nominal value. ``make power-corners`` therefore fails its
own comparison with sign-off on 1.2 and is no longer a step of ``make signoff``. It is kept
as a cross-check, and its failure is listed in the README.

Ten worst endpoints
-------------------

Generated by ``scripts/worst_endpoints.py`` from sign-off's timing rows (``make
worst-endpoints``), in func, setup at slow and hold at slow and fast. Before is release 1.1
on the kit's Liberty, after is release 1.2.

**vamos_engine, release 1.1 on the kit's Liberty: setup at slow_1p08V_125C, func**

.. code-block:: text

   ===================================== ===================================== ===== ==========
   Endpoint                              Startpoint                            Check Slack (ns)
   ===================================== ===================================== ===== ==========
   u_estimator.operand_a[30]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.019
   u_estimator.operand_a[31]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.035
   u_estimator.operand_a[27]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.041
   u_estimator.operand_a[68]$_DFF_PN0_/D u_estimator.delay_offset[6]$_DFF_P_/Q setup +0.088
   u_estimator.operand_a[32]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.123
   u_estimator.operand_a[54]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.129
   u_estimator.operand_a[56]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.132
   u_estimator.operand_a[52]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.140
   u_estimator.operand_a[50]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.142
   u_estimator.operand_a[49]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.168
   ===================================== ===================================== ===== ==========

**vamos_engine, release 1.1 on the kit's Liberty: hold, func**

.. code-block:: text

   ===================================== ======================================================== ===== =============== ==========
   Endpoint                              Startpoint                                               Check Corner          Slack (ns)
   ===================================== ======================================================== ===== =============== ==========
   u_coefficient_store.u_macro/A_DIN[27] u_solver.store_write_data[27]$_DFFE_PN0P_/Q              hold  fast_1p32V_m40C +0.041
   u_coefficient_store.u_macro/A_DIN[29] u_estimator.coefficient_write_data[29]$_DFF_PN0_/Q       hold  fast_1p32V_m40C +0.045
   u_burst_store_1.u_macro/A_DIN[24]     u_burst_bank.ingress_data[24]$_DFF_PN0_/Q                hold  fast_1p32V_m40C +0.058
   u_coefficient_store.u_macro/A_DIN[31] u_estimator.coefficient_write_data[31]$_DFF_PN0_/Q       hold  fast_1p32V_m40C +0.065
   u_coefficient_store.u_macro/A_DIN[30] u_estimator.coefficient_write_data[30]$_DFF_PN0_/Q       hold  fast_1p32V_m40C +0.068
   u_burst_store_1.u_macro/A_DIN[11]     u_equalizer.u_viterbi.trellis_write_data[11]$_DFF_PN0_/Q hold  fast_1p32V_m40C +0.071
   u_coefficient_store.u_macro/B_ADDR[6] u_equalizer.weight_read_address[6]$_DFF_PN0_/Q           hold  fast_1p32V_m40C +0.073
   u_coefficient_store.u_macro/B_ADDR[4] u_canceller.coefficient_read_address[4]$_DFF_PN0_/Q      hold  fast_1p32V_m40C +0.073
   u_coefficient_store.u_macro/A_DIN[28] u_estimator.coefficient_write_data[28]$_DFF_PN0_/Q       hold  fast_1p32V_m40C +0.073
   u_burst_store_1.u_macro/A_DIN[18]     u_burst_bank.ingress_data[18]$_DFF_PN0_/Q                hold  fast_1p32V_m40C +0.081
   ===================================== ======================================================== ===== =============== ==========

**vamos_engine, release 1.2: setup at slow_1p08V_125C, func**

.. code-block:: text

   ===================================== ===================================== ===== ==========
   Endpoint                              Startpoint                            Check Slack (ns)
   ===================================== ===================================== ===== ==========
   u_estimator.operand_a[43]$_DFF_PN0_/D u_estimator.delay_offset[8]$_DFF_P_/Q setup +0.239
   u_estimator.operand_a[27]$_DFF_PN0_/D u_estimator.delay_offset[6]$_DFF_P_/Q setup +0.248
   u_estimator.operand_a[39]$_DFF_PN0_/D u_estimator.delay_offset[8]$_DFF_P_/Q setup +0.253
   u_estimator.operand_a[26]$_DFF_PN0_/D u_estimator.delay_offset[6]$_DFF_P_/Q setup +0.293
   u_estimator.operand_a[47]$_DFF_PN0_/D u_estimator.delay_offset[8]$_DFF_P_/Q setup +0.329
   u_estimator.operand_a[32]$_DFF_PN0_/D u_estimator.delay_offset[6]$_DFF_P_/Q setup +0.385
   u_estimator.operand_a[5]$_DFF_PN0_/D  u_estimator.delay_mode[4]$_DFF_P_/Q   setup +0.401
   u_estimator.operand_a[35]$_DFF_PN0_/D u_estimator.delay_offset[6]$_DFF_P_/Q setup +0.406
   u_estimator.operand_a[42]$_DFF_PN0_/D u_estimator.delay_offset[8]$_DFF_P_/Q setup +0.416
   u_estimator.operand_a[14]$_DFF_PN0_/D u_estimator.delay_offset[7]$_DFF_P_/Q setup +0.418
   ===================================== ===================================== ===== ==========

**vamos_engine, release 1.2: hold, func**

.. code-block:: text

   ===================================================== =================================== ===== =============== ==========
   Endpoint                                              Startpoint                          Check Corner          Slack (ns)
   ===================================================== =================================== ===== =============== ==========
   u_burst_bank.job_1[39]$_DFF_P_/D                      job_sequence_0[10]                  hold  fast_1p32V_m40C +0.127
   u_burst_bank.job_0[39]$_DFF_P_/D                      job_sequence_0[10]                  hold  fast_1p32V_m40C +0.130
   u_burst_bank.job_0[53]$_DFF_P_/D                      job_sequence_0[24]                  hold  fast_1p32V_m40C +0.131
   u_canceller.decisions[93]$_DFF_P_/D                   u_canceller.decisions[92]$_DFF_P_/Q hold  fast_1p32V_m40C +0.132
   u_burst_bank.job_1[53]$_DFF_P_/D                      job_sequence_0[24]                  hold  fast_1p32V_m40C +0.132
   u_equalizer.u_traceback.soft_data[13]$_DFFE_PN0P_/SCD scan_in[1]                          hold  fast_1p32V_m40C +0.132
   u_burst_bank.job_0[44]$_DFF_P_/D                      job_sequence_0[15]                  hold  fast_1p32V_m40C +0.133
   u_burst_bank.job_1[44]$_DFF_P_/D                      job_sequence_0[15]                  hold  fast_1p32V_m40C +0.134
   u_burst_bank.job_1[22]$_DFF_P_/D                      job_sequence_1[19]                  hold  fast_1p32V_m40C +0.134
   u_burst_bank.job_0[31]$_DFF_P_/D                      job_sequence_0[2]                   hold  fast_1p32V_m40C +0.134
   ===================================================== =================================== ===== =============== ==========

**vamos_canceller, release 1.1 on the kit's Liberty: setup at slow_1p08V_125C, func**

.. code-block:: text

   ============================================================= ======================================================== ===== ==========
   Endpoint                                                      Startpoint                                               Check Slack (ns)
   ============================================================= ======================================================== ===== ==========
   u_reorder_buffer.g_memory[0].u_memory.read_data[2]$_DFF_P_/D  u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[2]  setup +0.885
   u_reorder_buffer.g_memory[0].u_memory.read_data[1]$_DFF_P_/D  u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[1]  setup +0.886
   u_reorder_buffer.g_memory[0].u_memory.read_data[3]$_DFF_P_/D  u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[3]  setup +0.887
   u_reorder_buffer.g_memory[0].u_memory.read_data[0]$_DFF_P_/D  u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[0]  setup +0.888
   u_reorder_buffer.skid_head[123]$_DFFE_PP_/D                   u_reorder_buffer.skid_spare_valid[3]$_DFF_PP0_/Q         setup +0.921
   u_reorder_buffer.g_memory[0].u_memory.read_data[29]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[29] setup +0.934
   u_reorder_buffer.g_memory[0].u_memory.read_data[28]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[28] setup +0.936
   u_reorder_buffer.g_memory[0].u_memory.read_data[25]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[25] setup +0.942
   u_reorder_buffer.g_memory[0].u_memory.read_data[26]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[26] setup +0.942
   u_reorder_buffer.g_memory[0].u_memory.read_data[27]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[27] setup +0.942
   ============================================================= ======================================================== ===== ==========

**vamos_canceller, release 1.1 on the kit's Liberty: hold, func**

.. code-block:: text

   ====================================================== ==================================================== ===== =============== ==========
   Endpoint                                               Startpoint                                           Check Corner          Slack (ns)
   ====================================================== ==================================================== ===== =============== ==========
   u_reorder_buffer.g_memory[0].u_memory.u_macro/A_DIN[4] u_reorder_buffer.memory_write_data[4]$_DFF_P_/Q      hold  fast_1p32V_m40C +0.087
   u_tables.g_bank[0].g_training[8].value[13]$_DFF_P_/SCD u_tables.g_bank[0].g_training[9].value[13]$_DFF_P_/Q hold  fast_1p32V_m40C +0.104
   u_tables.g_bank[0].g_training[8].value[7]$_DFF_P_/SCD  u_tables.g_bank[0].g_training[9].value[7]$_DFF_P_/Q  hold  fast_1p32V_m40C +0.104
   u_tables.g_bank[0].g_training[8].value[17]$_DFF_P_/SCD u_tables.g_bank[0].g_training[9].value[17]$_DFF_P_/Q hold  fast_1p32V_m40C +0.105
   u_counters.event_seen[0]$_DFF_PP0_/SCD                 u_counters.count_mismatched[8]$_DFF_PP0_/Q           hold  fast_1p32V_m40C +0.106
   u_tables.g_bank[0].g_training[8].value[16]$_DFF_P_/SCD u_tables.g_bank[0].g_training[9].value[16]$_DFF_P_/Q hold  fast_1p32V_m40C +0.106
   u_tables.stream_slot[6]$_DFFE_PP0P_/SCD                u_tables.g_bank[0].g_training[9].value[19]$_DFF_P_/Q hold  fast_1p32V_m40C +0.107
   u_tables.g_training[2].committed_value[6]$_DFF_P_/D    u_tables.g_training[2].shadow_value[6]$_DFF_P_/Q     hold  fast_1p32V_m40C +0.107
   u_tables.g_pairing[35].committed_value[1]$_DFF_P_/D    u_tables.g_pairing[35].shadow_value[1]$_DFF_P_/Q     hold  fast_1p32V_m40C +0.107
   u_tables.g_training[5].committed_value[18]$_DFF_P_/D   u_tables.g_training[5].shadow_value[18]$_DFF_P_/Q    hold  fast_1p32V_m40C +0.108
   ====================================================== ==================================================== ===== =============== ==========

**vamos_canceller, release 1.2: setup at slow_1p08V_125C, func**

.. code-block:: text

   ============================================================ ======================================================= ===== ==========
   Endpoint                                                     Startpoint                                              Check Slack (ns)
   ============================================================ ======================================================= ===== ==========
   u_tables.lookup_sequence_0[0]$_DFFE_PP_/D                    u_tables.pairing[6]$_DFFE_PP_/Q                         setup +0.943
   u_reorder_buffer.g_memory[0].u_memory.read_data[9]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[9] setup +0.956
   u_reorder_buffer.g_memory[0].u_memory.read_data[7]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[7] setup +0.956
   u_reorder_buffer.g_memory[0].u_memory.read_data[5]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[5] setup +0.958
   u_reorder_buffer.g_memory[0].u_memory.read_data[4]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[4] setup +0.959
   u_reorder_buffer.g_memory[0].u_memory.read_data[6]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[6] setup +0.959
   u_reorder_buffer.g_memory[0].u_memory.read_data[8]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[8] setup +0.959
   u_reorder_buffer.g_memory[0].u_memory.read_data[2]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[2] setup +0.966
   u_reorder_buffer.g_memory[0].u_memory.read_data[1]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[1] setup +0.967
   u_reorder_buffer.g_memory[0].u_memory.read_data[0]$_DFF_P_/D u_reorder_buffer.g_memory[0].u_memory.u_macro/B_DOUT[0] setup +0.969
   ============================================================ ======================================================= ===== ==========

**vamos_canceller, release 1.2: hold, func**

.. code-block:: text

   ===================================================== =================================================== ===== =============== ==========
   Endpoint                                              Startpoint                                          Check Corner          Slack (ns)
   ===================================================== =================================================== ===== =============== ==========
   u_tables.g_bank[1].g_pairing[4].value[0]$_DFF_P_/SCD  u_tables.g_bank[1].g_pairing[23].value[8]$_DFF_P_/Q hold  fast_1p32V_m40C +0.124
   u_tables.g_bank[1].g_pairing[9].value[5]$_DFF_P_/SCD  u_tables.g_bank[1].g_pairing[8].value[0]$_DFF_P_/Q  hold  fast_1p32V_m40C +0.124
   u_counters.snapshot_bad_carrier[6]$_DFF_P_/D          u_counters.count_bad_carrier[6]$_DFF_PP0_/Q         hold  fast_1p32V_m40C +0.125
   u_tables.g_bank[0].g_pairing[29].value[1]$_DFF_P_/SCD u_tables.g_bank[0].g_pairing[28].value[1]$_DFF_P_/Q hold  fast_1p32V_m40C +0.125
   u_tables.g_bank[0].g_pairing[2].value[0]$_DFF_P_/SCD  u_tables.g_bank[0].g_pairing[3].value[0]$_DFF_P_/Q  hold  fast_1p32V_m40C +0.126
   u_tables.g_bank[0].g_pairing[2].value[5]$_DFF_P_/SCD  u_tables.g_bank[0].g_pairing[3].value[5]$_DFF_P_/Q  hold  fast_1p32V_m40C +0.126
   u_tables.g_bank[1].g_pairing[13].value[4]$_DFF_P_/SCD u_tables.g_bank[1].g_pairing[12].value[7]$_DFF_P_/Q hold  fast_1p32V_m40C +0.127
   u_tables.g_bank[0].g_pairing[44].value[2]$_DFF_P_/SCD u_tables.g_bank[0].g_pairing[45].value[2]$_DFF_P_/Q hold  fast_1p32V_m40C +0.127
   u_tables.g_bank[0].g_pairing[44].value[0]$_DFF_P_/SCD u_tables.g_bank[0].g_pairing[45].value[0]$_DFF_P_/Q hold  fast_1p32V_m40C +0.128
   u_tables.g_bank[1].g_pairing[0].value[1]$_DFF_P_/SCD  u_tables.g_bank[1].g_pairing[1].value[1]$_DFF_P_/Q  hold  fast_1p32V_m40C +0.128
   ===================================================== =================================================== ===== =============== ==========

