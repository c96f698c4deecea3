Integration notes
=================

vamos_canceller is a hard block of 3,866.40 x 2,577.60 um (9.97 mm2) in IHP SG13G2. It
separates the two users of VAMOS pairs for 48 carriers, with four copies of the hardened
engine and 18 SRAM macros inside. Its core runs at 140 MHz, its AHB-Lite slave at 70 MHz,
and it is fed on TopMetal2. Release 1.4 gates the clocks of the engines' idle units and
rebuilds both levels from the RTL, which now holds release 1.3's ENGINE_STATUS (*Release
1.4* below). Both levels pass sign-off on the kit's own Liberty apart from what the README
lists as open. The engine's main mutant draw catches 25 of 30 against the 26 that it needs,
because two of its survivors change only the memories' pins, which no run of sign-off can
see and its proofs do not settle in their time limit, so the engine's run is OPEN and the
top's check of its levels is open with it. The engine's outline was derived again at 53%
utilization from the gated netlist at commit cef735a (1,583.52 x 1,190.70 um), with the top's
die, pins and band unchanged. The hand-off views are those of the ``make signoff`` run at
cef735a (see the README for the run and commit).

Unless a row or section names another run, the figures below come from the ``make
signoff`` run of release 1.4 at 8f70cac (run record *Power recovery and release 1.4*) and
from the layout that it judged. The run at cef735a rebuilt both levels with the new engine
outline; its figures stand in the README and in the run record *Release 1.4 closure*, and
where this document gives the outline or the utilization it gives cef735a's. Release 1.3's figures, given beside them where the comparison
matters, come from release 1.3's own ``make signoff`` run, whose top is the ECO's. The
outline, the engines' places, the pin positions, the keep-out and the scan chain lengths are
read from the layout. Release 1.2 moved sign-off to the kit's own Liberty and changed the
flow's repair, not the function, the ports or the outlines. Release 1.1 (commit f98e06e) was
signed off on the flow platform's copy of the cell Liberty. Release 1.0 (commit 98c9b6d) had
a die of 4,485.60 x 2,990.40 um (13.41 mm2). A figure from anywhere else names its source.

.. image:: images/vamos_canceller_final.png
   :alt: Routed block with the four engines, the band between the rows, the south pocket
         and the keep-out in the north-east corner

Kit revision
------------

The block is signed off with the kit's own views in ``$PDK_ROOT/ihp-sg13g2/libs.ref``:
standard-cell Liberty revision 0.1.4 (sg13g2_stdcell_slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C) and the memories' Liberty of the same kit (slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m55C). The chip must time the block with these files. The open
flow platform carries an older copy of the cell Liberty (revision 0.1.3), whose input pin
capacitances are single values where 0.1.4 gives ranges. On the same layout it reads the
engine's worst setup path 0.19 ns better than the kit's revision does. The GDS streams the
kit's cell and memory layouts. The layout was made with the platform's technology and cell
LEF, which differ from the kit's in five rules and in the bus-bit characters, and none of
those binds this layout (document *Kit views*, which lists every step and the views it reads).

The hand-off SPEF of each corner carries the corner's RC as sign-off times it: the slow
file's capacitance is the nominal extraction times 1.12 (``*C_UNIT 1.12 PF``), the fast
file's times 0.88, and the typical file is nominal. Via resistances are the technology
LEF's.

Release 1.4
-----------

Release 1.3 added the register ENGINE_STATUS at 0x060, which shows each engine's sticky
overflow flag through the counter snapshot, and ID reads 0x5641_4D02 (interface, *Register
map*). In normal operation the register reads 0. A 1 means that an engine took a sample word
with no job open, which only a fault inside the block can cause, and only core_rst_n clears
it. The core takes a snapshot request only while its tables are ready, so a request pending
at a core reset is answered after the recovery copy. Release 1.3 was built as a functional
ECO on release 1.2's routed top. Release 1.4 takes the change into the sources, so both
levels are built from the RTL and the register behaves as in 1.3.

Release 1.4 gates the clocks of the engines' idle units (plan, *Clock gating*, and design
review, *Review of the power recovery*). No port, pin name, outline, register of the map or
function changed, and a burst still takes 5,658 cycles. Each engine now has 49 clock gates,
20 more than in release 1.3. Each new gate is the clock_gate wrapper, opened by scan_en like
the others, and its enable is a register of the phase sequencer or of the MAC array.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - New gate
     - Registers behind it
     - Flops
   * - u_equalizer.u_clock_gate
     - the equalizer with its Viterbi detector and traceback
     - 1,789
   * - u_solver.u_clock_gate
     - the solver but its 21 rows, with the reciprocal square root
     - 827
   * - u_estimator.u_clock_gate
     - the estimator but its lane configurations and windows
     - 697
   * - u_canceller.u_clock_gate
     - the cancellation pipeline
     - 333
   * - u_canceller.u_tap_read_gate
     - the tap read-back
     - 17
   * - u_mac_array.g_lane[L].u_product_gate, seven
     - lane L's product
     - 24 each
   * - u_mac_array.g_lane[L].u_accumulator_gate, seven
     - lane L's accumulator
     - 32 each
   * - u_mac_array.u_chain_gate
     - the write-back chain
     - 224

The 29 gates of release 1.3 (the solver's 21 rows, four in the estimator, two in the
canceller and the burst bank's two job gates) stay on the free clock, so no register sits
behind two gates. Of the engine's 6,346 registers, 5,998 are behind a gate. The other 348
are the phase sequencer, the burst bank's job registers, the lanes' valid flags and the
store wrappers' output registers. The sequencer holds 20 more registers than in release
1.3 (6,326 registers in all then).

Sign-off's power check on the sustained workload at typ_1p20V_25C gives the power by unit
below (``make power-units`` on the power runs of each release's ``make signoff`` run). A
unit's figure includes its own clock gates.

.. list-table::
   :header-rows: 1

   * - Part of an engine
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - equalizer
     - 9.74
     - 2.34
   * - solver
     - 5.64
     - 2.77
   * - estimator
     - 4.84
     - 1.93
   * - MAC array
     - 4.08
     - 1.94
   * - canceller
     - 2.04
     - 0.21
   * - burst bank and phase sequencer
     - 0.77
     - 0.88
   * - four memories with their wrappers
     - 6.97
     - 6.97
   * - clock tree
     - 10.65
     - 4.61
   * - other logic
     - 5.47
     - 5.13
   * - engine
     - 50.20
     - 26.76

The engine draws 26.76 mW against the plan's estimate of 30.1 mW and the goal of 40.0 mW.
The engine's clock tree has 1,162 buffers in eight levels (1,086 in release 1.3) and draws
4.61 mW, because the tree below a closed gate stops with it. The 49 gates draw 0.13 mW,
where the 29 of release 1.3 drew 0.06 mW. The top's own cells and reorder memories draw
19.99 mW (19.14 mW), of which its clock tree draws 7.56 mW (6.70 mW). The block draws
127.04 mW at typical against the goal of 180.0 mW (219.96 mW in release 1.3) and 156.86 mW
at fast against 262.4 mW (270.47 mW).

The engine is smaller, because the MAC array's gates take the place of the load-enable
logic of its 392 lane register bits and of those enables' buffers.

.. list-table::
   :header-rows: 1

   * - Engine figure
     - Release 1.3
     - Release 1.4
   * - cells in the synthesis report, with the four memories
     - 47,087
     - 45,433
   * - cells at synthesis in sign-off's count
     - 47,083
     - 45,429
   * - the same without buffers and ties
     - 44,642
     - 43,305
   * - placed cells with signal pins (sign-off)
     - 55,826
     - 53,328
   * - utilization at start (project's floorplan check)
     - 53.0%
     - 53.00% (cef735a; 52.25% at 8f70cac)
   * - utilization after routing (sign-off)
     - 61.8%
     - 61.2%

The top synthesizes to 15,936 cells, as release 1.3's patched RTL did, and places 24,027
(24,079 in the ECO's layout). The engine's outline stays as frozen, so its start utilization
is 0.25 points under the tolerance of the 53% target, and no logic is added to fill it.

.. list-table::
   :header-rows: 1

   * - Timing figure (ns)
     - Release 1.3
     - Release 1.4
   * - engine setup, func, slow
     - +0.239
     - +0.211
   * - engine hold, fast
     - +0.127
     - +0.052
   * - top setup, func, slow
     - +0.944
     - +0.847
   * - top hold, fast
     - +0.124
     - +0.116
   * - flat setup, func, slow
     - +0.239
     - +0.211
   * - flat hold, fast
     - +0.124
     - +0.052

The engine's worst setup path is still the estimator's operand selection. Its worst hold
path at fast now runs from ``u_burst_bank.ingress_data`` to the data input of burst store 0,
with 52 ps left after the 50 ps hold uncertainty. The gates' enables have at least 1.388 ns
of setup at slow (a solver row gate) and 0.289 ns of hold at fast (a lane's accumulator
gate), by ``make clock-groups`` below. The burst bank's job gate, whose enable had 7 ps of
hold on the first gated layout (design review, *Review of the power recovery*), now has
0.466 ns.

The flow places each gate beside its registers and builds the tree below it to the insertion
delay of the free branches. ``make clock-groups`` reports the clock arrival of each gated
group against the ungated registers' mean on the routed engine with its extraction, and
fails on a group more than 0.15 ns away. The table gives its figures from the ``make
signoff`` run of release 1.4, at slow. It was not run again for this document.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Registers
     - Mean arrival (ns)
     - Offset from the ungated mean (ns)
   * - ungated registers
     - none
     - 348
     - 1.357, spread 0.192
     - 0
   * - equalizer, solver, estimator and canceller
     - 4
     - 3,646
     - 1.344 to 1.365
     - -0.013 to +0.009
   * - MAC array lanes
     - 14
     - 392
     - 1.339 to 1.401
     - -0.018 to +0.044
   * - MAC array chain
     - 1
     - 224
     - 1.379
     - +0.022
   * - canceller tap read-back
     - 1
     - 17
     - 1.405
     - +0.048
   * - release 1.3's gates but the solver rows
     - 8
     - 1,236
     - 1.313 to 1.420
     - -0.043 to +0.063
   * - solver rows
     - 21
     - 483
     - 1.418 to 1.473
     - +0.061 to +0.116

A chip team that holds release 1.3 must renew every view of both levels (``make handoff``):
GDS, LEF, Liberty of all three corners, netlists, SPEF of all three corners and SDC of both
modes. The top's outline, supply straps and every signal pin are release 1.3's, to the
nanometre: the floorplan places each pin from a table written from 1.3's layout
(flow/top/pins.txt). Inside the block the engine's pins were placed afresh within their
spans, and 158 of its 167 moved. The Liberty's timing and power are new. Software sees no
change (*Port changes*, Release 1.4).

Outline and pins
----------------

The outline is a 1.5:1 rectangle with its origin at the lower-left corner and its core from
(3.84, 3.78) to (3,862.56, 2,570.40) um. The engines, 1,583.52 x 1,190.70 um each, stand in
two rows around a band 161.70 um tall. The top's rows fill only the band, the south pocket
and the column east of u_engine_2 below the keep-out, so none lies above y = 1,931.58 um.
Ingress enters the band from the west, egress leaves from the east, and everything else
comes up from the south into the pocket between u_engine_0 and u_engine_3.

.. list-table::
   :header-rows: 1

   * - Engine
     - Lower left (um)
     - Orientation
   * - u_engine_0
     - (9.60, 9.66)
     - R0
   * - u_engine_1
     - (9.60, 1,362.06)
     - MX
   * - u_engine_2
     - (1,603.20, 1,362.06)
     - MX
   * - u_engine_3
     - (2,272.80, 9.66)
     - R0

The next table gives the size of each level, with the top's own cells counted apart from the
engines.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (mm2)
     - Cells at synthesis
     - Placed cells with signal pins
     - SRAM macros
   * - vamos_engine
     - 1,583.52 x 1,190.70
     - 1.89
     - 45,429
     - 53,795
     - 4
   * - vamos_canceller, own cells
     - 3,866.40 x 2,577.60
     - 9.97
     - 15,936
     - 24,547
     - 2, and 16 in the engines

Both counts are sign-off's. The engine held 47,083 and 55,826 cells in release 1.3 (*Release
1.4*). In release 1.0 the engine was 1,831.68 x 1,394.82 um (2.55 mm2) with 60,848 cells at
synthesis. Without buffers and tie cells the four engines and the top now hold 188,023 cells
in sign-off's count, against 193,329 in release 1.3 and 248,065 in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Edge
     - Pins
     - Layer
     - Pin centres (um)
   * - west
     - ingress_valid, ingress_ready, ingress_tag[7:0], ingress_data[47:0]
     - Metal3
     - y 1,215.48 to 1,335.18
   * - east
     - egress_valid, egress_ready, egress_data[31:0]
     - Metal3
     - y 1,389.78 to 1,459.08
   * - south
     - core_clk, core_rst_n, hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite,
       hsize[2:0], hwdata[31:0], hready, hreadyout, hrdata[31:0], hresp, slot_strobe,
       scan_en, scan_in[8:0], scan_out[8:0]
     - Metal4
     - x 1,626.72 to 2,238.72
   * - west and east
     - VDD (42 straps) and VSS (43 straps)
     - TopMetal2
     - the full width, see *Power*

Signal pins are at least 2 um apart. Since release 1.4 the floorplan places every pin where
release 1.2 placed it and release 1.3 kept it, from a table written from that layout
(flow/top/pins.txt), and the abstract is the reference for exact positions. Release 1.1
moved every pin with the smaller die. In
release 1.0 the spans were y 1,421.28 to 1,540.98 um on the west edge, y 1,595.58 to
1,664.88 um on the east edge and x 1,873.92 to 2,613.12 um on the south edge, with 49 VDD
and 50 VSS straps. Ports, word formats and registers are specified in *Interface*.

Keep-out for the process monitor
--------------------------------

The north-east corner from x = 3,222.0 um and y = 1,933.2 um to the outline (644.4 um
square, a sixth of the width by a quarter of the height) is left for the chip's process
monitor. In release 1.0 it was 747.6 um square from (3,738.0, 2,242.8) um. It holds a
placement blockage and routing blockages on Metal1 to Metal5, and its rows are removed, so
the block puts no cell, rail or wire below TopMetal1 there. In the ``make signoff`` run of
release 1.4 the project's floorplan check finds no cell, row or wire below TopMetal1 in the
corner of the placed top, with the engine's start utilization reported open as
signoff/pending lists it, and the hand-off GDS check finds only TopMetal1, TopVia2 and
TopMetal2 there. Above the corner the block runs only its
TopMetal1 and TopMetal2 supply straps, with TopVia2 between them. The monitor can use Metal1
to Metal5 and is reached from the block's north and east edges.

Power
-----

The block has one supply pair, VDD and VSS, at 1.20 V nominal (1.08 V at the slow corner,
1.32 V at the fast one). The memories' array supply is tied to VDD inside the block. VDD and
VSS come in on horizontal TopMetal2 straps, 10 um wide with a pitch of 60 um for each net,
which cross the whole block and end on its west and east edges. The straps join the
engines' TopMetal1 supply pins and the top's TopMetal1 grid through TopVia2. TopMetal2 is
the kit's top metal, so the chip's grid meets the straps at their ends.

The specification allows a static drop of 2% per rail. Because the drops of the two levels
add, the block shares it out: 1% inside each engine, fed at its TopMetal1 pins, and 1% in
the top's grid, fed at both ends of every TopMetal2 strap on the west and east edges. The
drop in the chip's grid up to the strap ends is not in these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst drop, VDD
     - Worst drop, VSS
   * - engine
     - 1% (12 mV)
     - 0.025% (0.30 mV)
     - 0.021% (0.25 mV)
   * - top, fed at the strap ends
     - 1% (12 mV)
     - 0.105% (1.26 mV)
     - 0.095% (1.14 mV)
   * - both added, project's power check
     - 2% (24 mV)
     - 0.111%
     - 0.101%

These are at the typical corner, as sign-off analyses the drop. The worst drop at the top
now lies in the band between the engine rows, near (1,194, 1,256) um on both rails. The
added figure takes the top's drop at u_engine_2's pins (1.04 mV on VDD and 0.97 mV on VSS)
and the engine's own. In release 1.3 the top dropped 0.157% on VDD and 0.147% on VSS, and
the added drop was 0.177% and 0.171%. The project's power check also found every grid
segment within 14.9% of its DC current limit in the technology LEF (15.8% in 1.3). At the
fast corner, where the power is highest, the drop and current are in *Power at each
corner*.

Sign-off's power check ran the sustained workload (one slot of all 48 carriers, then eight
carriers of the next, 674,237 ns) in functional mode at the typical corner (typ_1p20V_25C),
with activity from a simulation without cell delays, in the whole sign-off run of each
level. The currents are P / V at 1.20 V. The same current enters on VDD and leaves on VSS.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Current per rail (mA)
     - Release 1.3 (mW)
   * - each engine
     - 26.76
     - 22.3
     - 50.20
   * - four engines
     - 107.05
     - 89.2
     - 200.81
   * - top's own cells and reorder memories (the difference)
     - 19.99
     - 16.7
     - 19.14
   * - whole block
     - 127.04
     - 105.9
     - 219.96

These are averages over the workload. Release 1.4's goals are 40.0 mW an engine and
180.0 mW for the block at typical, and 262.4 mW for the block at fast, each judged in
sign-off's run of its level and corner. Release 1.2 drew 219.95 mW, release 1.1 215.29 mW
on the platform's Liberty, 49.09 mW in each engine, and release 1.0 262.41 mW. *Release 1.4*
gives the engine's power by unit, and *Power at each corner* below the slow and fast
corners.

Both ends of every strap must be fed, because sign-off's figure for the top assumes it.
Fed at one end only, a strap drops about four times as much along its length, by a hand
estimate (I L r / 2 against I L r / 8 for an evenly loaded strap), which would exceed the
top's 1%.

Power at each corner
~~~~~~~~~~~~~~~~~~~~

``make signoff-power`` runs sign-off's own power and drop checks at each corner, in a
configuration variant of each level with ``[power] corner`` set, on the same workload and
the kit's Liberty of the corner. The memories' fast corner is fast_1p32V_m55C. The whole
block counts its own cells and reorder memories, and each engine with the engine's power
at the same corner, taken from the engine's run at that corner. The currents are P / V at
each corner's supply, and the same current enters on VDD and leaves on VSS. The drop is
sign-off's, at each level alone and fed at its own pins or strap ends.

.. list-table::
   :header-rows: 1

   * - Corner
     - Level
     - Total (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Memories and engines (mW)
     - Current per rail (mA)
     - Drop, VDD and VSS (mV)
     - Release 1.3 total (mW)
   * - slow_1p08V_125C, 1.08 V
     - engine
     - 22.29
     - 16.64
     - 5.60
     - 0.052
     - 5.04
     - 20.6
     - 0.28, 0.23
     - 40.94
   * -
     - whole block
     - 105.17
     - 12.59
     - 3.40
     - 0.033
     - 89.62
     - 97.4
     - 1.14, 1.03
     - 179.12
   * - typ_1p20V_25C, 1.20 V
     - engine
     - 26.76
     - 19.99
     - 6.76
     - 0.011
     - 5.93
     - 22.3
     - 0.30, 0.25
     - 50.20
   * -
     - whole block
     - 127.04
     - 15.83
     - 4.15
     - 0.007
     - 107.57
     - 105.9
     - 1.26, 1.14
     - 219.96
   * - fast_1p32V_m40C, 1.32 V
     - engine
     - 33.11
     - 25.00
     - 8.08
     - 0.026
     - 7.71
     - 25.1
     - 0.32, 0.27
     - 61.78
   * -
     - whole block
     - 156.86
     - 19.41
     - 5.00
     - 0.016
     - 133.12
     - 118.8
     - 1.40, 1.27
     - 270.47

The whole block's internal, switching and leakage power are those of the top's own cells
and reorder memories, and its memories and engines column holds the four engines. The fast
corner draws the most. ``make signoff-power-check`` runs the project's stacked drop and
current-density check there as well as at typical: the added drop is 0.113% on VDD and
0.103% on VSS at fast (0.111% and 0.101% at typical), and the worst grid segment carries
16.7% of its DC limit (14.9% at typical). In release 1.3 these were 0.179%, 0.173% and 17.6%
at fast. The block draws 156.86 mW at fast, within the 262.4 mW goal of that corner.

Release 1.1 gave the slow and fast corners from the router (``make power-corners``), 23%
below sign-off at typical. The difference lies in the flip-flops' clock pins. The kit gives
these pins seven internal power tables with a state condition and one without. Sign-off's
power check adds the table without a condition at every clock edge, while the router takes
it only for the states that no other table covers. With the clock pins' share set apart, the
two tools agree on switching power, leakage and the memories. On the kit's 0.1.4 Liberty
they also differ in switching power by 4.6%, because sign-off takes the pins' capacitance
ranges and the router their nominal value. The sign-off figure is the one to budget with.
Which reading of the clock-pin table matches the cell has not been settled by a circuit
simulation.

The peak current, the dynamic drop, glitch power, which an activity without cell delays
leaves out, and power in scan shift are still not computed.

Antennas
--------

The engine's abstract gives no gate area on its inputs and no diffusion on its outputs, so
neither the router's antenna repair nor sign-off's antenna check can judge a wire that
crosses an engine's edge, and the kit's antenna rules count a diode on such a net even where
only a higher metal joins it to the gate. The top therefore puts an sg13g2_antennanp beside
each engine input pin and beside each gate that an engine output drives, before detailed
routing. ``make antenna-strict`` runs the kit's antenna rules on the top's merged GDS with a
diode counted only from the layer that joins it to the gate, and every net held to the limit
without a diode. On the top's merged GDS of release 1.2 it found no marker in any of the 31
rules, in 26 minutes on four threads. That GDS was built from the release's commit in the
working build and has the same SHA-256 as the one of the release's ``make signoff`` run. On
the layouts of releases 1.0 and 1.3 it also found none. On release 1.4's top GDS, the one
that sign-off judged, it found no marker in the 31 rules, in 22 minutes on four threads. It
was not run on the 1.1 layout, and it is not a step of ``make signoff``. Release 1.4's top
holds 666 sg13g2_antennanp cells, as release 1.3's did, and sign-off's antenna check passes
at both levels. A chip that routes its own wires to the block's pins can run the same check
on its merged GDS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 7.142 ns (140 MHz)
     - 40 ns (25 MHz)
     - 0.215 ns, 1.2 ns in shift
     - 0.05 ns
   * - hclk
     - 14.285 ns (70 MHz)
     - 40 ns (25 MHz)
     - 0.429 ns, 1.2 ns in shift
     - 0.05 ns

hclk is asynchronous to core_clk. Every control bit that crosses goes through a
synchronizer, and the table and snapshot words hold still while their handshake crosses,
so the block assumes no phase or ratio between the two. Both clock ports are timed as
driven by sg13g2_buf_8. In shift the tester drives both ports at 25 MHz, and since no chain
passes from one clock to the other they can come from one source or two.

Port budgets count from the mean clock arrival at the block's port registers, not from the
clock pin. The chip's clock tree must therefore balance the block's clock insertion delay,
which the timing model carries, against the neighbors'. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside budget (func)
     - Load
   * - ingress
     - core_clk
     - 3.2 ns
     - 15 fF
   * - egress
     - core_clk
     - 2.9 ns
     - 15 fF
   * - slot_strobe
     - core_clk
     - 3.9 ns
     - 30 fF
   * - AHB-Lite and hresetn
     - hclk
     - 7.1 ns
     - 30 fF
   * - core_rst_n
     - none
     - bounded to 7.142 ns to the reset synchronizer and to the bus side's core-running
       flag, no hold check
     - 30 fF
   * - scan_in, scan_out
     - core_clk (chains 0 to 7), hclk (chain 8)
     - 0.5 ns, nominal, since the tester holds them still
     - 30 fF
   * - scan_en
     - none
     - tied to 0, a constant in functional timing
     - 30 fF

Data inputs are timed as driven by sg13g2_buf_4. In shift every port has 16 ns outside.

The next table gives the mean clock arrival over each clock's registers, which is the
insertion delay that the chip's tree balances, and the spread from the earliest to the
latest arrival. Both come from sign-off's timing of the routed layout in functional mode,
and shift uses the same tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - slow_1p08V_125C (ns)
     - typ_1p20V_25C (ns)
     - fast_1p32V_m40C (ns)
   * - core_clk at the top
     - 4,025
     - 2.154, spread 0.170
     - 1.362, spread 0.119
     - 0.914, spread 0.092
   * - hclk at the top
     - 1,762
     - 1.008, spread 0.063
     - 0.633, spread 0.041
     - 0.417, spread 0.032
   * - core_clk inside an engine, from its own pin
     - 6,346
     - 1.363, spread 0.211
     - 0.858, spread 0.146
     - 0.570, spread 0.112

The chip's tree must be balanced again for release 1.4. In release 1.3 the top's core_clk
arrived at 2.010 ns at the slow corner, its hclk at 0.878 ns and the engine's core_clk at
1.293 ns. In release 1.1 the top's core_clk arrived at 2.082 ns, and in release 1.0 at
2.464 ns. Inside the engine the spread includes the solver's row gates, whose groups arrive
up to 0.116 ns after the ungated registers (*Release 1.4*). The worst clock slew at the
typical corner is 72.8 ps at the top and 58.5 ps in the engine (69.4 and 63.7 ps in release
1.3), against sign-off's 150 ps.

Timing
------

Sign-off timed each level with the extraction of its routed layout and 5% on-chip
variation, in both modes at all three corners, and the top with the engines' timing models.
The table gives the worst slack in ns, with release 1.3's in parentheses (its engine is
release 1.2's and its top the ECO's). Setup includes recovery and output setup, and hold
includes removal.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Engine setup
     - Engine hold
     - Top setup
     - Top hold
   * - func
     - slow_1p08V_125C
     - +0.211 (+0.239)
     - +0.287 (+0.404)
     - +0.847 (+0.944)
     - +0.345 (+0.342)
   * -
     - typ_1p20V_25C
     - +2.194 (+1.993)
     - +0.130 (+0.235)
     - +2.157 (+2.093)
     - +0.206 (+0.221)
   * -
     - fast_1p32V_m40C
     - +2.812 (+2.676)
     - +0.052 (+0.127)
     - +2.470 (+2.433)
     - +0.116 (+0.124)
   * - shift
     - slow_1p08V_125C
     - +17.504 (+17.113)
     - +0.287 (+0.404)
     - +1.668 (+1.345)
     - +0.345 (+0.342)
   * -
     - typ_1p20V_25C
     - +18.749 (+18.547)
     - +0.130 (+0.235)
     - +3.853 (+3.617)
     - +0.206 (+0.221)
   * -
     - fast_1p32V_m40C
     - +19.443 (+19.378)
     - +0.052 (+0.127)
     - +5.077 (+4.923)
     - +0.118 (+0.124)

The engine's worst setup path still runs in the estimator, from ``u_estimator.delay_offset``
to ``u_estimator.operand_a``, at +0.211 ns. Its worst hold path at fast now runs from
``u_burst_bank.ingress_data`` to the data input of burst store 0, at +0.052 ns with the
50 ps uncertainty already taken. The top's worst setup path at slow runs from a reorder
memory's output to its read register. Release 1.1, timed on the platform's Liberty, had
+0.205 ns setup and +0.052 ns hold in the engine and +0.903 ns and +0.111 ns at the top, and
on the kit's Liberty the same 1.1 layout gave +0.019 ns and +0.041 ns in the engine (run
record *Kit revision and release 1.2*). Release 1.0 had +0.582 ns and +0.077 ns in the
engine.

The project's flat check times the top's netlist with the four engine netlists linked in,
from the same netlists and extraction, at the slow and fast corners. Release 1.3's figures
are in parentheses.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat setup (ns)
     - Flat hold (ns)
   * - func
     - slow_1p08V_125C
     - +0.211 (+0.239)
     - +0.288 (+0.342)
   * -
     - fast_1p32V_m40C
     - +2.455 (+2.429), not judged
     - +0.052 (+0.124)
   * - shift
     - slow_1p08V_125C
     - +1.667 (+1.345)
     - +0.287 (+0.342)
   * -
     - fast_1p32V_m40C
     - +5.076 (+4.923), not judged
     - +0.052 (+0.124)

The worst flat setup and hold paths are the engine's own paths above, inside the engines.
The flat check holds setup in func at slow to the release's goal of 0.10 ns. It reads the
kit's Liberty, as sign-off does, so the two agree. Release 1.1's flat check gave +0.019 ns,
on the engine alone as well, where sign-off's engine run on the platform's Liberty gave
+0.205 ns.

Sign-off's figures at the ports are in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 30 24 18

   * - Figure
     - vamos_canceller
     - vamos_engine
     - Limit
   * - port skew, func, slow
     - 0.043 ns on core_clk (166 port registers), 0.036 ns on hclk (916). Release 1.3:
       0.093 and 0.041 ns
     - 0.078 ns (2,141). Release 1.3: 0.068 ns (2,115)
     - 0.5 ns
   * - port skew, shift, slow
     - 0.070 ns on core_clk (643), 0.036 ns on hclk (916). Release 1.3: 0.114 and 0.041 ns
     - 0.078 ns (2,141). Release 1.3: 0.068 ns
     - 1.2 ns
   * - output setup, func, slow
     - +2.595 ns (ingress_ready). Release 1.3: +2.479 ns
     - +1.631 ns (soft_data[27]). Release 1.3: +1.240 ns
     - 0
   * - output hold, func, fast
     - +0.188 ns (egress_data[16]). Release 1.3: +0.203 ns (hresp)
     - +0.170 ns (soft_data[7]). Release 1.3: +0.289 ns
     - 0

Slew, capacitance and fanout are within the kit's limits at every corner in both modes.

Resets
------

Each clock has its own active-low reset, and either can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Reset
     - Asserted alone
     - What the block needs
   * - core_rst_n
     - Sampled as data by the reset synchronizer. ingress_ready and egress_valid fall at
       the third core_clk edge at which it is low, and the rest of the core follows one edge
       later. Bursts in the ingress buffer, the engines and the reorder buffer are lost, and
       the counters and the stream's last burst clear. The AHB-Lite slave keeps running, and
       CONTROL_COMMIT and CONTROL_SNAPSHOT get ERROR from the first hclk edge after
       core_rst_n falls until the tables are back. After the
       release the core reloads the last committed tables over the hclk handshake, and
       ingress_ready stays 0 until that copy is done, well under 200 core_clk cycles.
     - core_clk running throughout. Low for at least four core_clk cycles. hclk running and
       hresetn high, since the hclk side answers the reload request.
   * - hresetn
     - Resets the bus state, STATUS, commit_pending, committed_valid, the snapshot state
       and the hclk side of both handshakes. It leaves the shadow tables, the committed
       image and the core alone, so traffic goes on. The first transfer is taken at the first
       hclk edge with hresetn high. A shadow write, commit or snapshot request gets ERROR in
       the first two edges and until any copy that the reset cut has drained in the core.
     - hclk running. Release on an hclk edge within the AHB-Lite budget, since the slave
       uses hresetn directly with its recovery and removal timed.

After power-up both resets are asserted. When both have ended, the core comes up with every
pairing entry invalid, so every burst is dropped until software writes the tables and
commits. The full rules, with every collision case, are in *Interface* (Resets, and Slots
and commits). In functional use scan_en is tied to 0.

Scan
----

Scan shift runs with scan_en at 1, both clock ports at 25 MHz, and core_rst_n and hresetn
held high. scan_en opens every clock gate and holds the internal resets at the reset ports.
Chains 0 to 7 are on core_clk and each passes through two engine chains. Chain 8 holds every
hclk flop, so no chain changes clock domain. The memories are not scanned. The longest
chain takes 3,677 shifts, 147.1 us at 25 MHz (3,670 in release 1.3 and 6,210 in release
1.0). The chains grew with the phase sequencer's 20 new registers in each engine.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Engine chains
     - Length
   * - 0
     - core_clk
     - 500
     - u_engine_0 chains 0 and 1
     - 3,673
   * - 1
     - core_clk
     - 501
     - u_engine_0 chains 2 and 3
     - 3,674
   * - 2
     - core_clk
     - 504
     - u_engine_1 chains 0 and 1
     - 3,677
   * - 3
     - core_clk
     - 504
     - u_engine_1 chains 2 and 3
     - 3,677
   * - 4
     - core_clk
     - 504
     - u_engine_2 chains 0 and 1
     - 3,677
   * - 5
     - core_clk
     - 504
     - u_engine_2 chains 2 and 3
     - 3,677
   * - 6
     - core_clk
     - 504
     - u_engine_3 chains 0 and 1
     - 3,677
   * - 7
     - core_clk
     - 504
     - u_engine_3 chains 2 and 3
     - 3,677
   * - 8
     - hclk
     - 1,762
     -
     - 1,762

Each chain enters on scan_in[n] and leaves on scan_out[n]. An engine's chains hold 1,586,
1,587, 1,586 and 1,587 flops, 6,346 in all. The project's shift simulation passed all nine
chains on the placed netlists in the ``make signoff`` run of release 1.4, and it passes
through every clock gate, since scan_en opens them.

Views
-----

``make handoff`` builds both levels from the RTL where needed and collects the views in
``build/handoff``. The folder ``vamos_canceller`` holds what the chip reads. The folder
``vamos_engine`` holds the engine's views exactly as the top was built and timed with them,
so that the top's netlist and parasitics can be read down to the engines' cells.
``build/handoff/SHA256SUMS`` lists every file's checksum. Nothing in the folder is kept in
the repository.

Every view comes from the routed database of its level, both rebuilt from the RTL in release
1.4. The timing models are written one corner per session, from the extracted parasitics and
from the functional SDC without its ``set_driving_cell`` lines, because the chip drives the
ports with its own cells. As in the engine's views, ``scan_en`` is left free there, so the
models also hold the shift arcs.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - View
     - File
     - Corner or mode
     - How it was checked
   * - layout
     - ``vamos_canceller.gds``, the engines merged in, no timestamps
     - none
     - one top cell and no dated records. Every shape on Metal1 to TopMetal2 lies inside
       the abstract's pins or obstructions, and only TopMetal1, TopVia2 and TopMetal2 enter
       the keep-out (``handoff-gds-LEVEL``)
   * - abstract
     - ``vamos_canceller.lef``
     - none
     - read into the router with the slow model, under a top that holds one instance.
       Checked there: pins against the model's ports and their edges, the supply pins'
       layer, and the obstructions, with the keep-out left open (``handoff-abstract-LEVEL``)
   * - timing model
     - ``vamos_canceller_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - each corner
     - read into the timing tool under a top of one instance. The setup and hold slack
       from every input and the late and early slack to every output must agree, within
       20 ps, with the routed database timed with the hand-off SPEF
       (``handoff-timing-LEVEL-CORNER``)
   * - netlist
     - ``vamos_canceller.v``
     - none
     - read into the timing tool. Every cell, its master and every connected pin must
       match the routed database (``handoff-netlist-LEVEL``)
   * - parasitics
     - ``vamos_canceller_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - each corner
     - read with the routed database in the timing check and with the netlist in the
       SDC check. Every driver with a load must be annotated
   * - constraints
     - ``vamos_canceller.func.sdc``, ``vamos_canceller.shift.sdc``
     - func, shift
     - written back from the routed level by the timing tool, so that every port budget
       names the register clock pin at the mean clock arrival and no procedure of ours is
       needed to read them. Read with the netlist and the slow SPEF, every object they name
       must be found and every endpoint constrained (``handoff-sdc-LEVEL-MODE``)

The engine's folder has the same files under its own name, and the same checks run on
them. Its pins all face the band on its north edge, and its supply pins are its TopMetal1
straps.

The abstract of the top has its 58 ingress pins on the west edge, its 34 egress pins on
the east edge and the other 110 signal pins on the south edge. The supply pins VDD and VSS
are the TopMetal2 straps, which end on the east and west edges. Metal1 to Metal5 are
obstructed over the outline except in the keep-out (x at least 3,222.00 um, y at least
1,933.20 um, where release 1.0 had 3,738.00 um and 2,242.80 um), so the chip can place and
wire its process monitor there. TopMetal1 is obstructed over the whole outline, because the
top's signals and straps cross the keep-out on it. The OVERLAP layer gives the outline
without the keep-out. TopMetal2 holds only the supply pins.

Integration should note the following:

- The models' setup and hold arcs include the block's 5% on-chip variation, which the SDC
  sets. Their delay arcs do not, and take the chip's derate.
- The top's SDC bounds the raw ``core_rst_n`` with ``set_max_delay -ignore_clock_latency``.
  The model carries that path only as a setup arc at the ``core_clk`` port, and the clock
  latency to the reset synchronizer (2.11 ns at the slow corner in release 1.4) is not a
  separate part of it, so the bound and the arc are different checks. On the 1.1 slow
  model the same bound gives +3.821 ns, against +3.803 ns in sign-off's timing of the block
  (a hand run of the timing tool on the model), and a plain setup check on the arc gives
  +3.606 ns. The comparison leaves such bounds out and times the path as a plain setup
  check.
- The model leaves out the block's exceptions between ``hclk`` and ``core_clk``, which lie
  inside the block. Only ``scan_en`` has arcs to registers of both clocks.
- The three SPEF files hold one extraction, because the kit's extraction rules hold a
  single RC model. The slow file scales its capacitance by 1.12 and the fast one by 0.88,
  as sign-off takes maximum and minimum RC. The files are the flow's extraction, which
  reads the engine's worst setup path about 0.02 ns worse than sign-off's own (0.187 ns
  against 0.211 ns at slow, 0.176 and 0.239 ns in release 1.3).
- The SDC files source nothing. The project's own constraints take the reference of each
  port budget from the sign-off command's ``at_mean_arrival``, which picks the register
  nearest the mean clock arrival. The hand-off SDC files are written back from the routed
  level with every such reference pin written out, so a chip flow reads them without any
  procedure of ours.

``make handoff-check`` runs all 16 checks. ``make handoff-check-fails`` damages a copy of
one of the top's views in each case of ``tests/cases/handoff_faults/cases.txt`` and
requires the check that reads it to fail with the named fault. The cases cover a pin moved
off its edge, an obstruction in the keep-out, a missing TopMetal1 obstruction, a setup arc
moved by 0.1 ns, the slow model used at the fast corner, two swapped pins in the netlist, a
net without parasitics and a misspelt port in the SDC. Every case failed as expected.

Both targets passed on the routed databases of release 1.4's ``make signoff`` run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - vamos_canceller
     - vamos_engine
   * - abstract
     - 3,866.40 x 2,577.60 um, 58 pins west, 34 east, 110 south, 255 TopMetal2 supply
       shapes, keep-out open from (3,222.00, 1,933.20) um
     - 1,583.52 x 1,190.70 um (cef735a), 167 pins north, 282 TopMetal1 supply shapes at 8f70cac
   * - timing, slow
     - 385 port checks, largest difference 8.7 ps
     - 332 port checks, largest difference 6.1 ps
   * - timing, typ
     - 385 port checks, largest 7.7 ps
     - 332 port checks, largest 2.6 ps
   * - timing, fast
     - 385 port checks, largest 4.0 ps
     - 332 port checks, largest 1.9 ps
   * - netlist
     - 24,033 cells, 89,030 connected pins
     - 53,332 cells, 191,595 connected pins
   * - SDC, slow SPEF
     - func setup slack 0.819 ns, shift 1.558 ns, hold 0.320 ns
     - func setup slack 0.187 ns, shift 17.522 ns, hold 0.283 ns

Some things were not checked. No chip-level route reached the abstract's pins. The models
were compared with ideal input slews and the SDC's output loads only, so their tables at
other slews and loads are untested. The hand-off GDS gets DRC and LVS only through the
sign-off run of the same ``final.gds``. The top's figures rest on the engines' timing
models, not on their netlists, and are estimates.

Known misses and weaknesses
---------------------------

* The whole design has 188,023 cells without buffers and ties in sign-off's count (four
  engines of 43,305 and a top of 14,803) and 237,339 placed cells with signal pins (four
  engines of 53,328 and a top of 24,027), about 2.9 times the 83,000 placed cells that the
  first plan stated. The engine's estimate was corrected to 60,000 cells from its first
  synthesis, and sign-off's size limit follows it. Release 1.1 took the engine from 60,848
  cells at synthesis to 47,083, and release 1.4 to 45,429, against the goal of 48,000.
* The engine started at 52.25% utilization of the 1.1 core after the gating removed logic.
  Its outline was derived again at 53% and frozen at cef735a, and the floorplan check passes
  at 53.00%. No logic was added or cut.
* A burst takes 5,658 cycles at seven lanes (4,392 in release 1.0), against the budget of
  6,200. The solver now works in the coefficient store and takes 1,247 cycles a solve at any
  lane count, so 9 and 10 lanes no longer fit their budgets (5,226 cycles against 5,133 and
  5,086 against 4,800, from the cycle-level model). The RTL was run and compared with the
  model at seven lanes only.
* Setup margin is +0.211 ns in the engine and in the flat check at slow (+0.239 ns in
  release 1.3), on the estimator's operand selection, against the release's goal of 0.10 ns.
  Release 1.1 had +0.019 ns there on the kit's Liberty, which its record misread as a
  hierarchy effect.
* Hold margins at the fast corner are +0.052 ns in the engine and in the flat check, on a
  burst store's data input, and +0.116 ns at the top (+0.127 and +0.124 ns in release 1.3).
* The flip-flops' clock-pin power is read differently by sign-off and by the router. On
  release 1.3 the two were 11 mW an engine apart at typical, and the gap was not measured
  again on release 1.4's routed engine. No circuit simulation settles which is right. The
  activity comes from a simulation without cell delays, so glitch power is left out. Peak
  current, the dynamic drop and power in scan shift were not computed.
* The power of a gated unit rests on the workload's activity. A gate held open changes no
  port, so sign-off's bench cannot see it, and the project's edge monitor and assertions
  cover it on the RTL only (verification plan, Release 1.4).
* ``make power-corners``, the router's power at each corner, fails its own comparison with
  sign-off at typical on the kit's Liberty (switching power 4.6% lower) and is no longer a
  step of ``make signoff``.
* The kit's extraction rules are nominal only. Sign-off takes the maximum and minimum RC as
  1.12 and 0.88 times the nominal capacitance, and the flow and the hand-off SPEF do the
  same.
* The layout uses the flow platform's technology LEF, not the kit's, for the TopVia1 rule.
  The differing rules are listed in *Kit views* and do not bind this layout. Sign-off's DRC
  checks the streamed geometry with the kit's deck.
* The engine's DRC in the ``make signoff`` run ran the kit's extra rules (862 rules). The
  top's ran without them (``extra_rules = false``, as they take hours on one core at this
  size), and so does both levels' DRC in sign-off's release runs, which it limits to the
  release rule set of 590 rules above 10,000 cells. Density was not checked at either level.
  The top's DRC and LVS take each engine as checked in its own run and the kit's memories as
  black boxes.
* The strict antenna check at the engines' edges was run on the 1.0, 1.2, 1.3 and 1.4
  layouts, not on 1.1's, and is not a step of ``make signoff`` (*Antennas*).
* The sky130 reference gets buffer trees on its unplaced netlist and no layout of its own.
  Its timing at 85 MHz (ss_100C_1v60) uses ideal clocks and the Liberty's wire load, and its
  memory has a typical-only model with a 10% derate, so its slacks are estimates. Its hclk
  removal margin is +0.096 ns and will move once a clock tree is built.
* Sign-off's draws changed with the RTL's text in release 1.4. The engine's main draw caught
  25 of 30, one short of its bar of 26, and its control draw 20 of 20. The top's draw caught
  28 of 30 and its control draw 18 of 20. So nine survive in all, as in release 1.1.
  Sign-off's own proof of each engine survivor stops at its limit of 20 s of CPU. The
  project's proofs show that two of them change no port of the engine, and the new survivor,
  an inverted bit of the estimator's delay mode, leaves every top output equal in 72 bench
  runs but is not proved. Two of the top's survivors are gates held open, which sign-off's
  bench cannot see. The mutant proofs of release 1.0 compared no memory address or write,
  and they were made to before they were run again for 1.1 (run record *Area recovery and
  release 1.1*). The verification plan, Mutants and Release 1.4, gives what each survivor
  got.
* Sign-off's crossing check is structural. Data stability and pulse widths across the
  crossings are left to the testbench, and shift mode was not searched for crossings.
* Equivalence compares the netlists with the RTL with scan_en at 0 only. The chains are
  covered by the project's shift simulation, which runs on the placed netlists and not on
  the routed ones. There are no capture-mode constraints and no test patterns, and the
  memories have no test.
* The slot rules rest on the neighbor's rules in the interface (*Slots and commits*), and
  the inputs that they cannot resolve, and the core reset outcomes stated there, remain.
  A core reset between a commit's acknowledge and its switch, or a late burst of the slot
  that a core reset cut after a commit that the first strobe took, can give one slot two
  table versions.
* The timing models' setup and hold arcs include the block's 5% derate, but their delay arcs
  do not.
* ENGINE_STATUS can only be seen at 1 by forcing an engine's sample_valid, which sign-off's
  bench may not do. Of the 67 mutants of release 1.3's lines, 64 are caught in the ``make
  signoff`` run of release 1.4 (``make status-mutants``), many of them only by the project's
  force check, and three are argued and listed, not proved. The second capture of release
  1.2's snapshot handshake, which release 1.3 removed, was not reproduced in simulation, as
  it needs a synchronizer that resolves a cycle late.
* rtl/ and tb/ hold release 1.4's sources, with ENGINE_STATUS, and the sky130 reference is
  synthesized from them. The ECO's patches and its stage are retired.
