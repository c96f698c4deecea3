Kit views
=========

The block is built from the views of IHP SG13G2, and two copies of them are installed. The
kit's own views lie in ``$PDK_ROOT/ihp-sg13g2/libs.ref``, with standard cells of revision
0.1.4 (November 2025). The open flow platform in ``$FLOW_HOME/platforms/ihp-sg13g2`` carries
the cells' Liberty of revision 0.1.3 (June 2025), its own technology and cell LEF, and the
views of the 256x48 memory. It has no views of the two-port 256x32, so that memory always
comes from the kit. In release 1.1 synthesis, the flow and our own checks timed the design
with the kit's Liberty, while sign-off read the platform's cell and 256x48 Liberty. Release
1.2 reads the kit's Liberty in every step and keeps every physical view as it was.

The figures below come from ``scripts/compare_kit_views.py`` run on the ``make signoff``
build of release 1.1 (commit f98e06e), named ``release_1.1`` in its command, and from
sign-off's timing check of that build's engine. That check ran once in the release's own
sign-off run with the platform's Liberty and once on the same DEF with the kit's Liberty at
all three corners (``release_1.1_kit``).

Views by step
-------------

The table names the files by these short names. The memories' fast corner is
fast_1p32V_m55C where the cells' is fast_1p32V_m40C.

.. list-table::
   :header-rows: 1

   * - Name
     - Files
   * - kit Liberty
     - ``libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_CORNER.lib`` and
       ``libs.ref/sg13g2_sram/lib/MEMORY_CORNER.lib`` in ``$PDK_ROOT/ihp-sg13g2``
   * - platform Liberty
     - ``lib/sg13g2_stdcell_CORNER.lib`` and ``lib/RM_IHPSG13_1P_256x48_c2_bm_bist_CORNER.lib``
       in ``$FLOW_HOME/platforms/ihp-sg13g2``
   * - kit LEF
     - ``libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``, ``sg13g2_stdcell.lef`` and
       ``libs.ref/sg13g2_sram/lef/MEMORY.lef``
   * - platform LEF
     - ``lef/sg13g2_tech.lef``, ``lef/sg13g2_stdcell.lef`` and the 256x48's
       ``lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef``, with the kit's 256x32 LEF beside them
   * - kit GDS
     - ``libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds`` and ``libs.ref/sg13g2_sram/gds/MEMORY.gds``
   * - RC rules
     - the platform's ``rcx_patterns.rules``, which is byte for byte the kit's
       ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
   * - layer map
     - the kit's ``libs.tech/klayout/tech/sg13g2.map``, whose entries equal the platform's
       ``sg13g2.map``

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Step
     - Release 1.1
     - Release 1.2
   * - Synthesis (``tools/synth.tcl``)
     - Kit Liberty at slow, kit LEF, and the platform's wire values (``setRC.tcl``) for
       its estimates.
     - Unchanged.
   * - Floorplan, scan, grid and placement (``read_views`` in ``flow/common.tcl``)
     - Kit Liberty at slow and platform LEF. The kit's technology LEF names a TopVia1
       generate rule that the platform's lacks, so a grid built on it could not be read back
       at sign-off. Wire estimates take the platform's wire values, which write 2 ohm into
       each Via1 to Via4 cut, 0.4 ohm into TopVia1 and 0.22 ohm into TopVia2, a tenth of
       the technology LEF's 20, 4 and 2.2 ohm.
     - Liberty and LEF unchanged. Estimates take the technology LEF's cut resistances, and
       the capacitance is scaled by 1.12 at slow and 0.88 at fast.
   * - Clock tree, routing, finish and ECO (``read_corner_views`` in ``flow/stages.tcl``)
     - Kit Liberty at slow and fast, platform LEF, wire estimates as above.
     - As the row above.
   * - Extraction in the flow (``read_extracted`` and ``write_parasitics``)
     - RC rules, with the cut resistances that the wire values left in the database (2, 0.4
       and 0.22 ohm). One nominal SPEF serves every corner.
     - RC rules with the technology LEF's cut resistances. The slow and fast SPEF scale the
       capacitance by 1.12 and 0.88, as sign-off's extraction does.
   * - Engine timing views for the top (``flow/engine/final_views.tcl``, ``views.tcl``)
     - Kit Liberty of the view's corner, platform LEF and the flow's SPEF of that corner.
     - Kit Liberty, with the flow's 1.2 extraction.
   * - GDS merge (``GDS_MERGE`` in ``flow/flow.mk``, ``scripts/merge_gds.py``)
     - Platform LEF, kit GDS of the cells and both memories, and the layer map.
     - Unchanged.
   * - Sign-off timing and crossings (``timing/*/sta.tcl``, ``crossings/*/sdc.tcl``)
     - Platform Liberty of the cells, sign-off's own copy of the platform's 256x48 Liberty
       with its output limit rewritten to 0.064 pF, and the kit's 256x32 Liberty. The layout
       is read from the DEF with the platform LEF (``layout/export.tcl``).
     - Kit Liberty of cells and memories at all three corners, through the ``[[corner]]``
       and ``[[macro]]`` lib entries of both levels' configurations. LEF unchanged.
   * - Sign-off parasitics (``parasitics/*.tcl``)
     - RC rules with the technology LEF's cut resistances (Cont 22, Via1 to Via4 20, TopVia1
       4 and TopVia2 2.2 ohm). The slow and fast SPEF carry 1.12 and 0.88 times the
       capacitance.
     - Unchanged.
   * - Sign-off power and drop (``power/power.tcl``, ``ir/*.tcl``)
     - Platform Liberty at typical for the cells, and sign-off's copies of the platform's
       256x48 and the kit's 256x32 Liberty at typical. The drop takes that power on the
       layout's grid with the kit's via and wire resistances.
     - Kit Liberty at typical for cells and memories. Grid unchanged.
   * - Sign-off grid, placement, routing and antennas
     - The layout database read with the platform LEF.
     - Unchanged.
   * - Sign-off DRC (``drc/``)
     - The streamed GDS and the kit's KLayout deck ``libs.tech/klayout/tech/drc/ihp-sg13g2.drc``.
     - Unchanged.
   * - Sign-off LVS (``lvs/``)
     - The streamed GDS, extracted with Magic and the kit's ``ihp-sg13g2.magicrc``, against the
       database read with the platform LEF. The memories are black boxes compared at their pins.
     - Unchanged.
   * - Sign-off macros (``macros/*.tcl``)
     - The platform's 256x48 LEF and the kit's 256x32 LEF, with the platform's 256x48 Verilog
       model, which is byte for byte the kit's, and the kit's 256x32 model.
     - Unchanged.
   * - Sign-off gate-level simulation (``gatesim/``)
     - Cell logic from the platform Liberty (the clock gate's model is built from its
       statetable) and the memory models of the macros row.
     - Cell logic from the kit Liberty. The logic is the same (see *Standard cells*).
   * - Flat timing (``scripts/flat_timing.tcl``)
     - Kit Liberty at slow and fast, and sign-off's SPEF of each level (the kit LEF and
       estimated wires when it times placed levels).
     - Unchanged, on sign-off's 1.2 SPEF.
   * - Power at each corner (``scripts/power_corners.mk``, ``power_corners.tcl``,
       ``power_corners.py``)
     - Kit Liberty at each corner, sign-off's SPEF and activity, and the hand-off SDC.
     - Unchanged.
   * - Grid current and drop (``scripts/check_power.py``)
     - The kit's technology LEF for its DC current limits, the kit's cell and memory LEF, and
       sign-off's drop files.
     - Unchanged. Both technology LEFs hold the same DC current limits.
   * - Hand-off views (``flow/handoff.mk``, ``flow/*/final_views.tcl``,
       ``scripts/handoff_checks.mk``)
     - Timing models from the kit Liberty on the flow's nominal SPEF, which is also handed
       off. Their checks read the platform LEF for the abstract, the kit Liberty for the
       models and the layer map for the GDS.
     - Models and SPEF from the flow's 1.2 extraction.
   * - Sky130 reference (``flow/sky130/buffer.tcl``, ``scripts/sky130_slack``)
     - sky130_fd_sc_hd at ss_100C_1v60 and the memory's typical view. No IHP view.
     - Unchanged.

Standard cells
--------------

The timing and power tables of the two revisions are nearly equal. Over every cell in the
final netlists, weighted by its use, cell delays change by less than 0.005% on average at each
corner and by at most 0.27% at any table point. The setup, hold, recovery and removal
tables of the used flops and of the clock gate are equal. Internal power changes by 0.01%,
and leakage not at all (214.42 uW at slow and 48.16 uW at typical for the whole design's
cells in both). The cells' logic is the same, although six entries of the scan flops are written with
``!X`` where 0.1.3 wrote ``X'``.

What changed is the input capacitance that a timer takes. Both revisions give every pin the
same nominal capacitance, but 0.1.4 states the rise and fall capacitance as ranges, where
0.1.3 gave ranges of one value. A timer takes the top of the range for setup and the bottom
for hold. Weighted by use, the setup capacitance of an input rises by 10.2% at slow, 11.3% at
typical and 13.2% at fast, and the hold capacitance falls by about 10% at every corner.
Wires are not affected, so a net's load rises by less than its pins' share.

Worst engine path
-----------------

The engine's worst setup path at slow runs from u_estimator.delay_offset[7] to
u_estimator.operand_a[30] through 19 cells, among them an inv_4, four o21ai_1 and the
nand4_1, nor4_1 and nand4_1 chain at its end. On the same layout and extraction, the kit's
Liberty makes a typical stage slower by about 7 ps (the median, 3.7%). The stages that drive
several pins gain most. The inv_4 gains 10.1 ps (6.8%) and the o21ai_1 stages 8.5 to 18.7 ps
(5.2 to 6.8%). The chain at the end, with slews above 0.5 ns and loads mostly of wire, gains
6.6, 4.9 and 4.5 ps (under 1% each). Evaluated at the platform run's own load and slew, each
cell's table gives the same delay in both revisions within 0.1 ps, so every stage's change
comes from the larger pin loads. The data path gains 160.9 ps (2.6%) and the launch clock
13.5 ps. The required time falls by 11.3 ps, of which 2.1 ps is the flop's setup time and the
rest the capture clock. The slack falls from +0.205 ns to +0.019 ns (186 ps).

The smaller hold capacitance makes hold paths faster. On the same engine layout the worst
hold slack falls from 0.252 to 0.229 ns at slow and from 0.052 to 0.041 ns at fast, both still
met.

Power
-----

Leakage and internal power tables are equal in effect (see *Standard cells*), and the
switching power is unchanged because it counts the nominal pin capacitance, which both
revisions share. The release 1.1 runs show it on one netlist, SPEF and activity. Sign-off's
power check with the platform's Liberty gave the engine 9.955 mW of switching and 10.94 uW of
leakage at typical, and ``make power-corners`` with the kit's Liberty gave 9.955 mW and
10.94 uW. Their internal power differs between the two tools, not between the libraries
(*Integration notes*, section *Power at each corner*).

Memories
--------

The 256x48's Liberty is the same in both copies at every corner but for one entry. The
platform writes its output limit as the quoted number 6.4e-14, in farads, against the
library's unit of 1 pF, where the kit writes 0.064. Sign-off read the platform's file through
its own copy with 0.064 pF, so the timing of the memory did not change between the releases.
The two copies of its LEF are identical, and their GDS differ only in the header dates and in
the outline box on layer 189/4, which the kit draws in the top cell. Every mask layer is the
same.

LEF, GDS and technology LEF
---------------------------

The platform's cell LEF differs from the kit's only in ``BUSBITCHARS``. Every LEF pin of the
61 used cells and of both memories lies on metal of its layer in the kit's GDS and carries a
label of its name there, and every cell's size matches its outline. In both memories each
signal pin's metal runs 0.26 um further into the macro than the LEF pin, up to the
obstruction, and that pocket (about 18 um2 in the 256x48 and 25 um2 in the 256x32, all on
Metal2) is neither pin nor obstruction. Between the pin and the obstruction there is no room
for another net's wire of 0.20 um with 0.21 um of spacing, so the router cannot use the pocket,
and sign-off's DRC and LVS found no fault there.

The technology LEFs differ in five places, and none of them changes the layouts:

- The platform's Metal2 has ``WIREEXTENSION 0.10``, which the kit's lacks.
- The platform's TopMetal1 pitch is 2.28 um and the kit's 3.28 um. The flow makes the
  TopMetal1 tracks itself at 3.28 um, so both levels use the kit's pitch.
- The kit's TopMetal2 has a spacing table that asks 5 um between wires of 5 um or wider that
  run 50 um side by side. The top's only TopMetal2 wires are its 10 um supply straps, at least
  20 um apart.
- The TopVia1 and TopVia2 generate rules have other names in the kit and other enclosures.
  Every via that the grid generated from them in both levels (nine through TopVia1 and two
  through TopVia2) meets the kit's enclosures.

Which differences matter
------------------------

Only the cells' capacitance ranges matter to this design. They add about 10% to every input
pin's load in setup analysis, which cost the engine's worst path 186 ps of its slow-corner
slack on an unchanged layout, and take about 10% off in hold analysis. Release 1.2 signs off
with the kit's Liberty, so its flow repairs setup against these loads, with the margin of
0.15 ns and the goal of 0.10 ns set in ``flow/stages.tcl``. The kit's views leave the power
as it was. The memory
views, the LEFs, the GDS and the technology LEF give the same layout and the same checks in
both copies.

The flow's extraction differed from sign-off's in release 1.1, though not through the kit
revision. Its cuts had a tenth of the technology LEF's resistance and its slow SPEF had the
nominal capacitance, so the flow and the engine's timing views saw less delay than sign-off.
Release 1.2's flow extracts as sign-off does (see *Views by step*).

Generated tables
----------------

The tables below are the short form. Without ``--summary`` the script prints every used cell
at every corner and every master in the comparison of LEF and GDS. It reads the GDS through
``$PYTHON_EXE``, whose klayout module it needs, and takes about a minute. It stops with a
``FAIL compare_kit_views`` line and exit status 1 when an input is missing or a Liberty table
does not fill its indices, as on the damaged case::

    python3 scripts/compare_kit_views.py --build release_1.1 --sections cells \
        --kit-cell-lib slow_1p08V_125C=tests/cases/kit_views/damaged_slow.lib

.. Generated by scripts/compare_kit_views.py from the kit's and the platform's views and the final DEFs
   in release_1.1. Rerun with:
   python3 scripts/compare_kit_views.py --build release_1.1 --path-before release_1.1/signoff/vamos_engine/timing/func/slow_1p08V_125C/setup.rpt --path-after release_1.1_kit/timing/func/slow_1p08V_125C/setup.rpt --summary 12

**Standard-cell Liberty files compared**

===============  ========  ===============  ========================
corner           copy      revision         date
===============  ========  ===============  ========================
slow_1p08V_125C  platform  Revision: 0.1.3  Fri Jun 13 13:26:46 2025
slow_1p08V_125C  kit       Revision: 0.1.4  Tue Nov  4 18:39:49 2025
typ_1p20V_25C    platform  Revision: 0.1.3  Fri Jun 13 15:58:39 2025
typ_1p20V_25C    kit       Revision: 0.1.4  Tue Nov  4 21:19:14 2025
fast_1p32V_m40C  platform  Revision: 0.1.3  Fri Jun 13 14:42:35 2025
fast_1p32V_m40C  kit       Revision: 0.1.4  Tue Nov  4 20:01:33 2025
===============  ========  ===============  ========================

**Cells counted in the final DEFs**

==============================  ==============  =======
level                           cell instances  masters
==============================  ==============  =======
vamos_engine                    126,339         59
vamos_canceller                 90,396          57
design (4 engines and the top)  595,752         61
==============================  ==============  =======

**Kit (0.1.4) against platform (0.1.3), weighted by use over the design**

===============  ============  ================  ======================  =============  ================  =========  ===============  =========  =============  =============
corner           delay mean %  delay at point %  largest delay %         flop check ps  internal power %  leakage %  leakage uW       pin cap %  pin cap max %  pin cap min %
===============  ============  ================  ======================  =============  ================  =========  ===============  =========  =============  =============
slow_1p08V_125C  0.00          0.00              -0.23 (sg13g2_a21oi_2)  0.0            +0.01             0.00       214.42 / 214.42  0.00       +10.24         -10.09
typ_1p20V_25C    0.00          0.00              -0.27 (sg13g2_nand4_1)  0.0            -0.01             0.00       48.16 / 48.16    0.00       +11.30         -10.16
fast_1p32V_m40C  0.00          0.00              -0.18 (sg13g2_a22oi_1)  0.0            0.00              0.00       106.92 / 106.92  0.00       +13.20         -10.44
===============  ============  ================  ======================  =============  ================  =========  ===============  =========  =============  =============

The point is an input slew of 0.15 ns and a load of 15 fF. Delay is cell_rise and cell_fall of every arc. Flop checks are setup, hold, recovery and removal at that slew on both pins. Internal power is the use-weighted energy per transition at the point, and leakage the use-weighted cell_leakage_power (platform / kit, the sum over the design). Pin capacitance is the nominal value, and the maximum and minimum of each pin's rise and fall capacitance ranges, which a timer takes for setup and for hold.

Logic of the used cells at slow_1p08V_125C (function, ff, latch and statetable entries): 6 entries are written differently with the same meaning (X' against !X), and 0 differ in meaning.

**The 12 most used cells with timing arcs at slow_1p08V_125C**

================  ======  ====  ============  ===============  ================  =============  ================  =========  =========  =============  =============
cell              uses    arcs  delay mean %  delay largest %  delay at point %  flop check ps  internal power %  leakage %  pin cap %  pin cap max %  pin cap min %
================  ======  ====  ============  ===============  ================  =============  ================  =========  =========  =============  =============
sg13g2_a22oi_1    34,610  10    0.00          -0.22            0.00                             +0.05             0.00       0.00       +11.29         -10.09
sg13g2_sdfrbpq_1  30,749  4     0.00          0.00             0.00              0.0            0.00              0.00       0.00       +6.90          -7.60
sg13g2_inv_1      27,832  1     0.00          0.00             0.00                             0.00              0.00       0.00       +9.91          -9.93
sg13g2_buf_1      22,914  1     0.00          0.00             0.00                             0.00              0.00       0.00       +6.52          -7.96
sg13g2_o21ai_1    18,150  4     0.00          -0.08            0.00                             +0.03             0.00       0.00       +11.78         -11.39
sg13g2_nand2_1    17,509  2     0.00          0.00             0.00                             0.00              0.00       0.00       +10.49         -10.46
sg13g2_nor2_1     12,042  2     0.00          0.00             0.00                             0.00              0.00       0.00       +12.24         -13.65
sg13g2_a21oi_1    8,968   6     0.00          -0.17            0.00                             +0.08             0.00       0.00       +12.13         -11.79
sg13g2_xnor2_1    8,037   6     0.00          0.00             0.00                             0.00              0.00       0.00       +18.01         -12.31
sg13g2_nor2b_1    5,717   2     0.00          0.00             0.00                             0.00              0.00       0.00       +9.27          -11.58
sg13g2_nand2b_1   4,945   2     0.00          0.00             0.00                             0.00              0.00       0.00       +9.58          -7.67
sg13g2_xor2_1     4,868   6     0.00          0.00             0.00                             0.00              0.00       0.00       +16.31         -12.10
================  ======  ====  ============  ===============  ================  =============  ================  =========  =========  =============  =============

**Worst engine path at slow_1p08V_125C, platform against kit**

=====================================  =========  =======  ===========  ========  ============  =========  ========  ===============
pin                                    cell       load fF  load fF kit  delay ps  delay ps kit  change ps  change %  tables alone ps
=====================================  =========  =======  ===========  ========  ============  =========  ========  ===============
u_estimator.delay_offset[7]$_DFF_P_/Q  sdfrbpq_1  10.53    12.20        380.8     390.5         +9.7       +2.5      +0.0
_065083_/Y                             inv_4      91.48    95.21        149.6     159.7         +10.1      +6.8      +0.0
rebuffer8879/Y                         inv_2      18.09    19.09        146.6     150.2         +3.6       +2.5      +0.0
_065084_/Y                             nand2_1    12.10    13.15        116.0     122.6         +6.6       +5.7      +0.0
_065085_/Y                             o21ai_1    11.33    12.06        163.1     171.6         +8.5       +5.2      +0.0
_065086_/Y                             o21ai_1    10.49    11.39        253.7     267.5         +13.8      +5.4      -0.0
_065087_/Y                             inv_2      14.56    15.04        117.2     122.1         +4.9       +4.2      +0.0
_065088_/Y                             o21ai_1    11.94    12.90        241.2     253.8         +12.6      +5.2      -0.0
_065090_/Y                             nand2_1    8.80     9.69         182.1     194.9         +12.8      +7.0      +0.0
_065091_/Y                             o21ai_1    32.05    34.32        274.7     293.4         +18.7      +6.8      -0.0
rebuffer7424/X                         buf_2      87.55    89.16        480.4     492.9         +12.5      +2.6      +0.0
_068531_/Y                             nor3_1     30.10    31.01        321.9     329.3         +7.4       +2.3      +0.0
_068559_/Y                             nand2_1    8.38     8.92         165.4     171.4         +6.0       +3.6      +0.0
_068633_/Y                             inv_1      32.33    34.37        210.8     221.5         +10.7      +5.1      +0.0
_068832_/Y                             a22oi_1    4.88     5.20         179.9     186.5         +6.6       +3.7      -0.0
_068834_/Y                             nand4_1    41.82    42.17        756.9     763.5         +6.6       +0.9      -0.0
_068843_/Y                             nor4_1     28.08    28.25        950.6     955.5         +4.9       +0.5      +0.0
_068851_/Y                             nand4_1    22.71    22.86        716.7     721.2         +4.5       +0.6      -0.0
_068852_/Y                             nor2b_1    35.75    35.93        410.1     410.5         +0.4       +0.1      +0.0
data path                                                               6217.7    6378.6        +160.9     +2.6      -0.1
=====================================  =========  =======  ===========  ========  ============  =========  ========  ===============

Slack 0.2048 ns with the platform's Liberty and 0.0189 ns with the kit's (-185.9 ps), library setup time 0.4014 and 0.4035 ns. The last column is the change of the cell's own table at the stage's load and input slew of the platform run, so the rest of each stage's change comes from its larger load and slew.

**Memory Liberty, platform against kit**

===============================  ===============  ==================================================================  ========================  =====  ========
memory                           corner           entry                                                               platform                  kit    result
===============================  ===============  ==================================================================  ========================  =====  ========
RM_IHPSG13_1P_256x48_c2_bm_bist  slow_1p08V_125C  /cell(RM_IHPSG13_1P_256x48_c2_bm_bist)/bus(A_DOUT)/max_capacitance  6.4e-14                   0.064
RM_IHPSG13_1P_256x48_c2_bm_bist  slow_1p08V_125C  572 entries compared                                                                                 1 differ
RM_IHPSG13_1P_256x48_c2_bm_bist  typ_1p20V_25C    /cell(RM_IHPSG13_1P_256x48_c2_bm_bist)/bus(A_DOUT)/max_capacitance  6.4e-14                   0.064
RM_IHPSG13_1P_256x48_c2_bm_bist  typ_1p20V_25C    572 entries compared                                                                                 1 differ
RM_IHPSG13_1P_256x48_c2_bm_bist  fast_1p32V_m55C  /cell(RM_IHPSG13_1P_256x48_c2_bm_bist)/bus(A_DOUT)/max_capacitance  6.4e-14                   0.064
RM_IHPSG13_1P_256x48_c2_bm_bist  fast_1p32V_m55C  572 entries compared                                                                                 1 differ
RM_IHPSG13_2P_256x32_c2_bm_bist  slow_1p08V_125C                                                                      the platform has no copy
RM_IHPSG13_2P_256x32_c2_bm_bist  typ_1p20V_25C                                                                        the platform has no copy
RM_IHPSG13_2P_256x32_c2_bm_bist  fast_1p32V_m55C                                                                      the platform has no copy
===============================  ===============  ==================================================================  ========================  =====  ========

The platform writes the 256x48's output limit as a quoted number in farads, against the library's capacitance unit of 1 pF. Sign-off reads the platform's file through a copy of its own in which the limit is 0.064 pF, the kit's value.

**Memory LEF**

===============================  ======================================================  =================
memory                           platform LEF against kit LEF                            sha256 (first 16)
===============================  ======================================================  =================
RM_IHPSG13_1P_256x48_c2_bm_bist  identical bytes                                         5d6da80c6cb9266c
RM_IHPSG13_2P_256x32_c2_bm_bist  the platform has no copy, the kit's is read everywhere
===============================  ======================================================  =================

**Cell LEF, platform against kit**

=============  =====================================================================================================================
cell LEF       result
=============  =====================================================================================================================
61 used cells  same size, pins and obstructions in both; lines that differ (platform / kit): BUSBITCHARS "<>" ; / BUSBITCHARS "[]" ;
=============  =====================================================================================================================

**LEF against the streamed GDS, cells and memories with a finding**

===============================  ====  ======================  ==================  ==========================  ======================  ==================================================================================  =====================
cell                             pins  size (LEF against GDS)  pins without label  LEF pin area off metal um2  pins without pin shape  metal outside pins and OBS um2                                                      GDS labels not in LEF
===============================  ====  ======================  ==================  ==========================  ======================  ==================================================================================  =====================
RM_IHPSG13_1P_256x48_c2_bm_bist  269   same                    none                none                        none                    Metal2 17.982 in 266 shapes, first at (3.29 0.26 3.55 0.52), (4.15 0.26 4.41 0.52)  none
RM_IHPSG13_2P_256x32_c2_bm_bist  375   same                    none                none                        none                    Metal2 25.147 in 372 shapes, first at (2.19 0.26 2.45 0.52), (3.21 0.26 3.47 0.52)  none
===============================  ====  ======================  ==================  ==========================  ======================  ==================================================================================  =====================

63 masters and 959 LEF pins were held to the kit's GDS: 0 sizes differ, 0 pins have no label of their name, 0 pins claim area where the GDS has no metal of their layer, and 2 masters have drawn metal that neither a pin nor an obstruction covers. Memory labels are read with angle brackets as square ones.

**GDS, platform against kit**

===============================  ===============  =====  ======  ==========================================================  ==========================
GDS                              files            cells  shapes  platform against kit                                        header records that differ
===============================  ===============  =====  ======  ==========================================================  ==========================
RM_IHPSG13_1P_256x48_c2_bm_bist  bytes differ     138    5634    1 cells differ, XOR area 48147.214 um2 on 189/4 (boundary)  BGNLIB, BGNSTR
sg13g2_stdcell                   identical bytes  84     8292    same geometry
===============================  ===============  =====  ======  ==========================================================  ==========================

**Technology LEF, platform against kit**

===============================  ========================================================  =================================================================================  ============================================================================================================================
rule                             platform (read by the layouts)                            kit                                                                                in the layouts
===============================  ========================================================  =================================================================================  ============================================================================================================================
LAYER Metal2                     WIREEXTENSION 0.10 ;                                      (none)                                                                             vamos_engine: 476,994 wire segments; vamos_canceller: 232,034 wire segments
LAYER TopMetal1                  PITCH 2.28 ;                                              PITCH 3.28 ;                                                                       vamos_engine: 94 wire segments, tracks every 3.28 um; vamos_canceller: 10,240 wire segments, tracks every 3.28 um
LAYER TopMetal2                  (none)                                                    SPACINGTABLE PARALLELRUNLENGTH 0.00 50.00 WIDTH 0.00 2.0 2.0 WIDTH 5.00 2.0 5.0 ;  vamos_engine: 0 wire segments; vamos_canceller: 85 wire segments, supply wires 10 um wide, closest parallel pair 20 um apart
VIARULE viagen56 / viaTop1Array  Metal5: ENCLOSURE 0 0 ; TopMetal1: ENCLOSURE 0.61 0.61 ;  Metal5: ENCLOSURE 0.1 0.1 ; TopMetal1: ENCLOSURE 0.42 0.42 ;                       vamos_engine: 6 generated vias, 0 below the kit's enclosure; vamos_canceller: 3 generated vias, 0 below the kit's enclosure
VIARULE viagen67 / viaTop2Array  TopMetal2: ENCLOSURE 0.55 0.55 ;                          TopMetal2: ENCLOSURE 0.5 0.5 ;                                                     vamos_engine: no via from this rule; vamos_canceller: 2 generated vias, 0 below the kit's enclosure
===============================  ========================================================  =================================================================================  ============================================================================================================================
