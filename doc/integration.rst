Integration notes
=================

vamos_canceller is a hard block of 3,866.40 x 2,577.60 um (9.97 mm2) in IHP SG13G2. It
separates the two users of VAMOS pairs for 48 carriers, with four copies of the hardened
engine and 18 SRAM macros inside. Its core runs at 140 MHz, its AHB-Lite slave at 70 MHz, and
it is fed on TopMetal2. Both levels of release 1.1 pass sign-off (see the README for the run
and commit).

The figures below come from the sign-off runs of ``make signoff`` at commit 6c057e0 (run
record *Area recovery and release 1.1*) and from the layout that they judged. The outline,
the engines' places, the pin positions, the keep-out and the scan chain lengths are read from
that layout. Release 1.1 changed the engine's area and the outlines, not the function or the
ports. Release 1.0 (commit 98c9b6d) had a die of 4,485.60 x 2,990.40 um (13.41 mm2), and its
figures are given beside 1.1's only where the change matters to the chip. A figure from
anywhere else names its source.

.. image:: images/vamos_canceller_final.png
   :alt: Routed block with the four engines, the band between the rows, the south pocket
         and the keep-out in the north-east corner

Outline and pins
----------------

The outline is a 1.5:1 rectangle with its origin at the lower-left corner and its core from
(3.84, 3.78) to (3,862.56, 2,570.40) um. The engines, 1,596.00 x 1,198.26 um each, stand in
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
     - (9.60, 1,369.62)
     - MX
   * - u_engine_2
     - (1,615.68, 1,369.62)
     - MX
   * - u_engine_3
     - (2,260.32, 9.66)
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
     - 1,596.00 x 1,198.26
     - 1.91
     - 47,083
     - 53,153
     - 4
   * - vamos_canceller, own cells
     - 3,866.40 x 2,577.60
     - 9.97
     - 15,947
     - 24,108
     - 2, and 16 in the engines

In release 1.0 the engine was 1,831.68 x 1,394.82 um (2.55 mm2) with 60,848 cells at
synthesis. Without buffers and tie cells the four engines and the top now hold 193,329 cells
in sign-off's count, against 248,065 in release 1.0.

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

Signal pins are at least 2 um apart. The layout chooses their order inside each span, so
the abstract is the reference for exact positions. Every pin moved with the smaller die. In
release 1.0 the spans were y 1,421.28 to 1,540.98 um on the west edge, y 1,595.58 to
1,664.88 um on the east edge and x 1,873.92 to 2,613.12 um on the south edge, with 49 VDD
and 50 VSS straps. Ports, word formats and registers are specified in *Interface*.

Keep-out for the process monitor
--------------------------------

The north-east corner from x = 3,222.0 um and y = 1,933.2 um to the outline (644.4 um
square, a sixth of the width by a quarter of the height) is left for the chip's process
monitor. In release 1.0 it was 747.6 um square from (3,738.0, 2,242.8) um. It holds a
placement blockage and routing blockages on Metal1 to Metal5, and its rows are removed, so
the block puts no cell, rail or wire below TopMetal1 there. The project's floorplan check
passed on the placed top in that run, and the final DEF of that run has no cell and no wire
below TopMetal1 in the corner. Above the corner the block runs only its TopMetal1 and
TopMetal2 supply straps, with TopVia2 between them.
The monitor can use Metal1 to Metal5 and is reached from the block's north and east edges.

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
     - 0.019% (0.23 mV)
     - 0.021% (0.25 mV)
   * - top, fed at the strap ends
     - 1% (12 mV)
     - 0.153% (1.84 mV)
     - 0.144% (1.73 mV)
   * - both added, project's power check
     - 2% (24 mV)
     - 0.172%
     - 0.165%

The worst drop at the top lies at u_engine_2 on both rails. In release 1.0 the added drop
was 0.213% on VDD and 0.193% on VSS. The project's power check also found every grid
segment within 16.3% of its DC current limit in the technology LEF (16.1% in 1.0), at a
Metal1 rail of the top's VDD.

Sign-off's power check ran the sustained workload (one slot of all 48 carriers, then eight
carriers of the next, 674,237 ns) in functional mode at the typical corner (typ_1p20V_25C),
with activity from a simulation without cell delays. The currents are P / V at 1.20 V. The
same current enters on VDD and leaves on VSS.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Current per rail (mA)
   * - each engine
     - 49.09
     - 40.9
   * - four engines
     - 196.35
     - 163.6
   * - top's own cells and reorder memories (the difference)
     - 18.93
     - 15.8
   * - whole block
     - 215.29
     - 179.4

These are averages over the workload. Release 1.0 drew 262.41 mW (218.7 mA), 60.84 mW in
each engine. Most of the saving is the clock and register power of the solver's lane row
registers, which release 1.1 removed. *Power at each corner* below adds the slow and fast
corners.

Both ends of every strap must be fed, because sign-off's figure for the top assumes it.
Fed at one end only, a strap drops about four times as much along its length, by a hand
estimate (I L r / 2 against I L r / 8 for an evenly loaded strap), which would exceed the
top's 1%.

Power at each corner
~~~~~~~~~~~~~~~~~~~~

``make power-corners`` computes the power of both levels at all three corners in the router.
It takes the activity of sign-off's power run, each level's final netlist with sign-off's
extraction of the corner, and the kit's cell and memory libraries of the corner, where the
memories' fast corner is fast_1p32V_m55C. The whole block counts its own cells and reorder
memories, and each engine with the engine's power at the same corner. Its macros are the
reorder memories and the four engines. The currents are P / V at each corner's supply, and
the same current enters on VDD and leaves on VSS. The figures come from the
``make signoff`` run at commit 6c057e0.

.. list-table::
   :header-rows: 1

   * - Corner
     - Level
     - Total (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Macros (mW)
     - Current per rail (mA)
   * - slow_1p08V_125C, 1.08 V
     - engine
     - 30.94
     - 22.68
     - 8.22
     - 0.049
     - 5.03
     - 28.6
   * -
     - whole block
     - 135.41
     - 99.16
     - 36.02
     - 0.228
     - 124.24
     - 125.4
   * - typ_1p20V_25C, 1.20 V
     - engine
     - 37.79
     - 27.83
     - 9.95
     - 0.011
     - 5.93
     - 31.5
   * -
     - whole block
     - 165.61
     - 121.91
     - 43.65
     - 0.051
     - 151.69
     - 138.0
   * - fast_1p32V_m40C, 1.32 V
     - engine
     - 46.62
     - 34.70
     - 11.89
     - 0.025
     - 7.71
     - 35.3
   * -
     - whole block
     - 204.12
     - 151.87
     - 52.14
     - 0.115
     - 187.15
     - 154.6

At the typical corner the switching power, the leakage and the memories' power equal
sign-off's to 0.1 uW. The internal power is 11.30 mW lower in each engine and 4.49 mW lower
in the top's own cells, so the whole block comes to 165.61 mW where sign-off gives 215.29 mW,
and the engine 37.79 mW where sign-off gives 49.09 mW. In release 1.0 nearly all of the
difference lay in the clock pins of the scan flops. The kit gives these pins internal power
for each state and also one entry without a state. Sign-off's power run adds that entry at
the pin's full activity to the others, while the router takes it only for the states that no
other entry covers. With that entry removed from a copy of the cell library, the router and
the tool of sign-off's power run both gave the 1.0 engine 26.9 mW of internal power. That
comparison was not repeated on the 1.1 build. The sign-off figure is the one to budget with.

The peak current, the dynamic drop, glitch power, which an activity without cell delays
leaves out, power in scan shift, and the grid's drop and current density at the slow and
fast corners are still not computed.

Antennas
--------

The engine's abstract gives no gate area on its inputs and no diffusion on its outputs, so
neither the router's antenna repair nor sign-off's antenna check can judge a wire that
crosses an engine's edge, and the kit's antenna rules count a diode on such a net even where
only a higher metal joins it to the gate. The top therefore puts an sg13g2_antennanp beside
each engine input pin and beside each gate that an engine output drives, before detailed
routing. ``make antenna-strict`` runs the kit's antenna rules on the top's merged GDS with a
diode counted only from the layer that joins it to the gate, and every net held to the limit
without a diode. On the layout of release 1.0 (the ``make signoff`` run at commit 98c9b6d)
it found no marker in any of the 31 rules, in 35 minutes on two threads. It has not been
run on the 1.1 layout, where sign-off's own antenna check found no net over a rule at either
level. A chip that routes its own wires to the block's pins can run the same check on its
merged GDS.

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
     - bounded to 7.142 ns to the reset synchronizer, no hold check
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
     - 4,021
     - 2.082, spread 0.326
     - 1.338, spread 0.213
     - 0.911, spread 0.143
   * - hclk at the top
     - 1,762
     - 0.937, spread 0.128
     - 0.588, spread 0.083
     - 0.382, spread 0.055
   * - core_clk inside an engine, from its own pin
     - 6,326
     - 1.312, spread 0.169
     - 0.839, spread 0.133
     - 0.565, spread 0.109

In release 1.0 the top's core_clk arrived at 2.464 ns at the slow corner. The worst clock
slew at the typical corner is 80.8 ps at the top and 60.2 ps in the engine, against
sign-off's 150 ps.

Timing
------

Sign-off timed each level with the extraction of its routed layout and 5% on-chip
variation, in both modes at all three corners, and the top with the engines' timing models.
The table gives the worst slack in ns. Setup includes recovery, and hold includes removal.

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
     - +0.205
     - +0.252
     - +0.903
     - +0.330
   * -
     - typ_1p20V_25C
     - +2.154
     - +0.150
     - +2.140
     - +0.190
   * -
     - fast_1p32V_m40C
     - +2.799
     - +0.052
     - +2.472
     - +0.111
   * - shift
     - slow_1p08V_125C
     - +17.905
     - +0.252
     - +1.913
     - +0.330
   * -
     - typ_1p20V_25C
     - +19.027
     - +0.150
     - +3.979
     - +0.190
   * -
     - fast_1p32V_m40C
     - +19.672
     - +0.052
     - +5.153
     - +0.111

Release 1.0 had +0.582 ns setup and +0.077 ns hold in the engine, and +0.978 ns and
+0.058 ns at the top. The engine's worst setup path now runs in the estimator, from
``u_estimator.delay_offset`` to ``u_estimator.operand_a[30]``.

The project's flat check times the top's netlist with the four engine netlists linked in,
from the same netlists and extraction, at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flat setup (ns)
     - Flat hold (ns)
   * - func
     - slow_1p08V_125C
     - +0.019
     - +0.229
   * -
     - fast_1p32V_m40C
     - +2.385, not judged
     - +0.041
   * - shift
     - slow_1p08V_125C
     - +1.814
     - +0.229
   * -
     - fast_1p32V_m40C
     - +5.074, not judged
     - +0.041

The worst flat setup path is the engine's own path above, inside the engines, and the same
check gives +0.019 ns on the engine netlist alone. The flat check reads the kit's cell
library and sign-off reads the flow's copy, whose slow tables differ. That explained a gap
of the same kind during release 1.0 (run record *All-ones start, second whole engine run and
the RTL freeze*). The flat check of release 1.0 gave +0.368 ns setup at slow and +0.040 ns
hold at fast.

Sign-off's figures at the ports are in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 30 24 18

   * - Figure
     - vamos_canceller
     - vamos_engine
     - Limit
   * - port skew, func, slow
     - 0.105 ns on core_clk (166 port registers), 0.077 ns on hclk (914)
     - 0.074 ns (2,114)
     - 0.5 ns
   * - port skew, shift, slow
     - 0.110 ns on core_clk (642), 0.077 ns on hclk (914)
     - 0.074 ns (2,114)
     - 1.2 ns
   * - output setup, func, slow
     - +2.200 ns (ingress_ready)
     - +2.059 ns (soft_reservation[1])
     - 0
   * - output hold, func, fast
     - +0.205 ns (hreadyout)
     - +0.154 ns (soft_data[19])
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
       the counters and slot numbers clear. The AHB-Lite slave keeps running, and
       CONTROL_COMMIT and CONTROL_SNAPSHOT get ERROR until the tables are back. After the
       release the core reloads the last committed tables over the hclk handshake, and
       ingress_ready stays 0 until that copy is done, well under 200 core_clk cycles.
     - core_clk running throughout. Low for at least four core_clk cycles. hclk running and
       hresetn high, since the hclk side answers the reload request.
   * - hresetn
     - Resets the bus state, STATUS, commit_pending, committed_valid, the snapshot state
       and the hclk side of both handshakes. It leaves the shadow tables, the committed
       image and the core alone, so traffic goes on. The first transfer is taken at the first
       hclk edge with hresetn high. A shadow write, commit or snapshot request in the first
       two edges gets ERROR.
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
chain takes 3,667 shifts, 146.7 us at 25 MHz (6,210 shifts in release 1.0).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Engine chains
     - Length
   * - 0
     - core_clk
     - 501
     - u_engine_0 chains 0 and 1
     - 3,663
   * - 1
     - core_clk
     - 502
     - u_engine_0 chains 2 and 3
     - 3,666
   * - 2
     - core_clk
     - 503
     - u_engine_1 chains 0 and 1
     - 3,665
   * - 3
     - core_clk
     - 503
     - u_engine_1 chains 2 and 3
     - 3,667
   * - 4
     - core_clk
     - 503
     - u_engine_2 chains 0 and 1
     - 3,665
   * - 5
     - core_clk
     - 503
     - u_engine_2 chains 2 and 3
     - 3,667
   * - 6
     - core_clk
     - 503
     - u_engine_3 chains 0 and 1
     - 3,665
   * - 7
     - core_clk
     - 503
     - u_engine_3 chains 2 and 3
     - 3,667
   * - 8
     - hclk
     - 1,762
     -
     - 1,762

Each chain enters on scan_in[n] and leaves on scan_out[n]. An engine's chains hold 1,581,
1,581, 1,582 and 1,582 flops, 6,326 in all. The project's shift simulation passed all nine
chains on the placed netlists in that run.

Views
-----

``make handoff`` builds both levels from the RTL where needed and collects the views in
``build/handoff``. The folder ``vamos_canceller`` holds what the chip reads. The folder
``vamos_engine`` holds the engine's views exactly as the top was built and timed with them,
so that the top's netlist and parasitics can be read down to the engines' cells.
``build/handoff/SHA256SUMS`` lists every file's checksum. Nothing in the folder is kept in
the repository.

Every view comes from the routed database of its level. The timing models are written one
corner per session, from the extracted parasitics and from the functional SDC without its
``set_driving_cell`` lines, because the chip drives the ports with its own cells. As in the
engine's views, ``scan_en`` is left free there, so the models also hold the shift arcs.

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
  latency to the reset synchronizer (1.99 ns at the slow corner) is not a separate part of
  it, so the bound and the arc are different checks. On the 1.1 slow model the same bound
  gives +3.821 ns, against +3.803 ns in sign-off's timing of the block (a hand run of the
  timing tool on the model), and a plain setup check on the arc gives +3.606 ns. The
  comparison leaves such bounds out and times the path as a plain setup check.
- The model leaves out the block's exceptions between ``hclk`` and ``core_clk``, which lie
  inside the block. Only ``scan_en`` has arcs to registers of both clocks.
- The three SPEF files hold one extraction, because the kit's extraction rules hold a
  single RC model.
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

Both targets passed in the ``make signoff`` run at commit 6c057e0, on its routed databases:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - vamos_canceller
     - vamos_engine
   * - abstract
     - 3,866.40 x 2,577.60 um, 58 pins west, 34 east, 110 south, 255 TopMetal2 supply
       shapes, keep-out open from (3,222.00, 1,933.20) um
     - 1,596.00 x 1,198.26 um, 167 pins north, 282 TopMetal1 supply shapes
   * - timing, slow
     - 385 port checks, largest difference 5.3 ps
     - 332 port checks, largest difference 2.9 ps
   * - timing, typ
     - 385 port checks, largest 4.4 ps
     - 332 port checks, largest 3.0 ps
   * - timing, fast
     - 385 port checks, largest 3.9 ps
     - 332 port checks, largest 2.3 ps
   * - netlist
     - 24,114 cells, 89,147 connected pins
     - 53,157 cells, 192,926 connected pins
   * - SDC, slow SPEF
     - func setup slack 0.901 ns, shift 1.969 ns, hold 0.301 ns
     - func setup slack 0.292 ns, shift 17.916 ns, hold 0.166 ns

Some things were not checked. No chip-level route reached the abstract's pins. The models
were compared with ideal input slews and the SDC's output loads only, so their tables at
other slews and loads are untested. The hand-off GDS gets DRC and LVS only through the
sign-off run of the same ``final.gds``. The top's figures rest on the engines' timing
models, not on their netlists, and are estimates.

Known misses and weaknesses
---------------------------

* The whole design has 193,329 cells without buffers and ties in sign-off's count (four
  engines of 44,642 and a top of 14,761) and 236,720 placed cells with signal pins, about
  2.9 times the 83,000 placed cells that the first plan stated. The engine's estimate was
  corrected to 60,000 cells from its first synthesis, and sign-off's size limit follows it.
  Release 1.1 took the engine from 60,848 cells at synthesis to 47,083, 917 below the
  release's goal of 48,000.
* A burst takes 5,658 cycles at seven lanes (4,392 in release 1.0), against the budget of
  6,200. The solver now works in the coefficient store and takes 1,247 cycles a solve at any
  lane count, so 9 and 10 lanes no longer fit their budgets (5,226 cycles against 5,133 and
  5,086 against 4,800, from the cycle-level model). The RTL was run and compared with the
  model at seven lanes only.
* Setup is thin in the flat check: +0.019 ns at the slow corner in func, on the estimator's
  operand register inside the engine, where sign-off's own engine run gives +0.205 ns.
* Hold margins are thin: +0.052 ns in the engine and +0.111 ns at the top in sign-off, and
  +0.041 ns in the project's flat timing of the top with its four engines at the fast
  corner.
* Sign-off's power is at the typical corner only. The slow and fast corners come from the
  router, whose internal power is lower (*Power at each corner*). The activity comes from a
  simulation without cell delays, so glitch power is left out. Peak current, the dynamic
  drop and power in scan shift were not computed.
* The kit's extraction rules are nominal only. Sign-off takes the maximum and minimum RC as
  1.12 and 0.88 times the nominal capacitance.
* The engine's DRC in the ``make signoff`` run ran the kit's extra rules (862 rules). The
  top's ran without them (``extra_rules = false``, as they take hours on one core at this
  size), and so did both levels' DRC in the release runs, which sign-off limits to the
  release rule set of 590 rules above 10,000 cells. Density was not checked at either
  level. The top's DRC and LVS take each engine as checked in its own run and the kit's
  memories as black boxes.
* The strict antenna check at the engines' edges was run on the 1.0 layout only
  (*Antennas*).
* The sky130 reference gets buffer trees on its unplaced netlist and no layout of its own.
  Its timing at 85 MHz (ss_100C_1v60) uses ideal clocks and the Liberty's wire load, and its
  memory has a typical-only model with a 10% derate, so its slacks are estimates. Its hclk
  removal margin is +0.096 ns and will move once a clock tree is built.
* Sign-off's mutant check passes at both levels within its bars, but mutants survive. The
  engine's draw caught 26 of 30 and its control draw 18 of 20, the top's draw 30 of 30 and
  its control draw 17 of 20 in the run at f98e06e, so nine survive in all (four in release
  1.0). Five are argued and simulated rather than proved to change no port of their level.
  The mutant proofs of release 1.0 compared no memory address or write, and they were made
  to before they were run again for 1.1 (run record *Area recovery and release 1.1*). The
  verification plan, Mutants, gives what each survivor got.
* Sign-off's crossing check is structural. Data stability and pulse widths across the
  crossings are left to the testbench, and shift mode was not searched for crossings.
* Equivalence compares the netlists with the RTL with scan_en at 0 only. The chains are
  covered by the project's shift simulation, which runs on the placed netlists and not on
  the routed ones. There are no capture-mode constraints and no test patterns, and the
  memories have no test.
* The testbench does not run the slot numbers through their wrap at 256.
* The timing models' setup and hold arcs include the block's 5% derate, but their delay
  arcs do not.
