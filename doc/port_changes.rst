Port changes
============

vamos_canceller is built from one RTL in both kits. Only the memory and clock-gate wrappers
(``rtl/sky130`` and ``rtl/ihp``) and the constraints differ. The sky130 side is the reference
netlist, which is synthesized flat at 85 MHz (ss, 1.60 V, 100 C) and gets no scan, no
hierarchy and no layout. The IHP SG13G2 part is hardened at two levels, the engine and the
top, each with a functional and a scan shift mode, and closes at 140 MHz.

The table gives every macro, clock-cell and constraint change from the sky130 part to IHP
SG13G2 with its reason. The sky130 column shows what this repository builds for the
reference. The constraint rows compare ``constraints/vamos_canceller.sky130.sdc`` command by
command with the top's ``func`` and ``shift`` files, and then list the engine's files, which
exist only on IHP. Comments and blank lines are left out, and one row covers the commands
that are the same in both files. Macro and clock-gate counts are from the synthesized
netlists of the ``make signoff`` run at commit 6c057e0 (run record *Area recovery and
release 1.1*).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Change
     - sky130 reference
     - IHP SG13G2
     - Reason
   * - 48-bit stores (store_256x48): burst stores 0 and 1 and the residual store of each
       engine
     - Two sky130_sram_1kbyte_1rw1r_32x256_8 on their read-write port, bits 31:0 in one and
       47:32 in the other, whose upper two bytes are never written. 24 macros.
     - One RM_IHPSG13_1P_256x48_c2_bm_bist. 12 macros.
     - The IHP kit has a single-port macro of exactly 256 x 48, so one macro holds a whole
       word and no bit is left unused. The stores need one port in both kits, and the sky130
       macros' read-only ports are tied off.
   * - Two-port 256x32 (dual_256x32): the coefficient store of each engine and the two
       reorder memories at the top
     - One sky130_sram_1kbyte_1rw1r_32x256_8, writing on the read-write port and reading on
       the read-only port. 6 macros.
     - One RM_IHPSG13_2P_256x32_c2_bm_bist, writing on port A and reading on port B.
       6 macros.
     - A write and a read can fall in one cycle, so each kit's two-port macro of this size is
       used, with one port for each. In all the sky130 netlist holds 30 macros and the IHP
       part 18.
   * - Wrapper read register
     - Loads only in the cycle after a read, from a registered read flag.
     - Loads every cycle, straight from the macro's outputs.
     - Both wrappers have one registered read cycle, so a read issued in cycle n is in the
       wrapper's register in cycle n+2 in either kit. The sky130 macro drives its read data
       only after the falling edge of the read's second cycle and leaves it undefined
       otherwise. The IHP macro holds its outputs between reads, and its clock-to-output
       takes about 5.3 ns of the 7.142 ns period at the slow corner, so nothing may sit
       between it and the register.
   * - Macro control inputs
     - Write mask all ones (the low two bytes only in the upper half of a 48-bit store).
       Unused ports have their clock at 0 and are deselected.
     - Bit mask all ones on the writing port and 0 on the reading port. BIST inputs at 0,
       A_DLY and B_DLY at 1.
     - The block writes whole words and has no memory test, so BIST stays off. The kit's
       data sheet recommends tying the delay select to 1.
   * - Clock gate (clock_gate)
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
     - Each is its kit's latch-based clock gate with a test enable, and both have the pins
       CLK, GATE, SCE and GCLK, so only the cell name changes. scan_en drives the test
       enable, which opens every gate in shift. Synthesis keeps the wrapper's gates and
       infers none, so both netlists hold 310 gates (29 in each engine and 194 at the top on
       IHP). Release 1.0 held 1,306, with 278 in each engine, before the solver's lane row
       registers went with their gates.
   * - Scan flops
     - None.
     - Every register is swapped for its scan twin after the floorplan, and the chains are
       stitched after global placement (*Floorplan and power grid*, Scan).
     - The specification has sky130 synthesized only, so its netlist gets neither scan nor
       layout.
   * - Hierarchy
     - Flat, with one constraint file.
     - The engine is hardened once with its own constraints and placed four times. The top
       times the engines from their Liberty views.
     - Without layout the reference needs no engine boundary.
   * - Corners
     - Cells at ss_100C_1v60. The memory has one view, TT_1p8V_25C.
     - Setup at slow_1p08V_125C, hold at slow and fast_1p32V_m40C. The memories have slow,
       typical and fast views.
     - The specification's corners for each kit. The sky130 memory's typical view is the
       reason for its derate below.
   * - func: core_clk period
     - ``create_clock -period 11.765``
     - ``create_clock -period 7.142``
     - The reference runs at the sky130 part's 85 MHz and the port at 140 MHz.
   * - func: core_clk setup uncertainty
     - ``-setup 0.353``
     - ``-setup 0.215``
     - 3% of each period.
   * - func: hclk
     - ``-period 14.285``, setup uncertainty 0.429 ns
     - The same.
     - The AHB-Lite fabric clock stays at 70 MHz in both.
   * - func: memory derate
     - ``set_timing_derate -early 0.90`` and ``-late 1.10`` on
       sky130_sram_1kbyte_1rw1r_32x256_8
     - Removed.
     - The sky130 memory has a typical view only, so its delays take 10% beside the 5% of
       the rest. The IHP memories have slow and fast views and take the common 5%.
   * - func: drivers
     - ``set_driving_cell`` sky130_fd_sc_hd__buf_8 on core_clk and hclk, sky130_fd_sc_hd__buf_4
       on the other inputs
     - sg13g2_buf_8 and sg13g2_buf_4
     - The same drive strengths from each kit's library.
   * - func: electrical limits
     - ``set_max_transition 1.5`` and ``set_max_fanout 16`` on the design
     - Removed.
     - No layout repairs the reference, so synthesis buffers to the library's transition
       limit and a fanout of 16. On IHP the layout repairs slew, capacitance and fanout, and
       sign-off checks them against the kit's limits.
   * - func: ingress
     - ``set_input_delay`` and ``set_output_delay -max 5.271``
     - ``-max 3.2``
     - The specification gives 3.2 ns for the adjacent neighbor at 140 MHz. The reference
       keeps the neighbor's share of the cycle, 45%, at 85 MHz.
   * - func: egress
     - ``set_input_delay`` and ``set_output_delay -max 4.777``
     - ``-max 2.9``
     - As for ingress, with a share of 41%.
   * - func: slot_strobe
     - ``set_input_delay -max 6.424``
     - ``-max 3.9``
     - As for ingress, with a share of 55%.
   * - func: AHB-Lite and hresetn
     - ``set_input_delay`` and ``set_output_delay -max 7.1`` on hclk
     - The same.
     - hclk does not change.
   * - func: scan_in[7:0] and scan_out[7:0]
     - ``-max 5.882``, half of core_clk
     - ``-max 0.5``
     - The tester holds scan_in still and ignores scan_out in functional mode, but the kit's
       scan-data arcs ignore scan_en, so these paths are timed. With half a period (3.571 ns)
       the placed top had -0.594 ns on scan_in, because the band's hop to the engines' scan
       inputs needs most of the period. A budget of 0 ns cleared it, and sign-off's port check
       wants a budget above zero, so the ports take a nominal 0.5 ns.
   * - func: scan_in[8] and scan_out[8]
     - ``-max 7.142``, half of hclk
     - ``-max 0.5``
     - As for the core_clk chains.
   * - func: core_rst_n
     - ``set_max_delay 11.765 -ignore_clock_latency -from core_rst_n``
     - ``set_max_delay 7.142``
     - The reset synchronizer's first stage samples core_rst_n, and it clears the bus side's
       two-stage core-running flag directly, so its wires are bounded to one core_clk
       period, without a hold check, in both kits.
   * - func: hclk and core_clk crossings
     - ``set_max_delay 11.765 -ignore_clock_latency`` in both directions
     - ``set_max_delay 7.142``
     - One core_clk period. Control bits cross through synchronizers, and the table and
       snapshot words hold still while their handshake crosses.
   * - func: the same in both
     - Loads (15 fF on ingress and egress, 30 fF on the rest), 5% cell and net derates,
       ``set_case_analysis 0`` on scan_en, minimum delays of 0, the hold false paths from
       core_rst_n and across the crossings, the core_rst_n input delay of 0.
     - The same.
     - The specification's loads and on-chip variation apply to both. The exceptions have
       the same reasons in both kits.
   * - shift: the mode
     - None.
     - ``constraints/vamos_canceller.shift.sdc``
     - The reference has no scan chains.
   * - shift: clocks
     - core_clk at 11.765 ns and hclk at 14.285 ns
     - Both at ``-period 40.0``, setup uncertainty 1.2 ns, hold 0.05 ns.
     - The tester drives both clock ports at 25 MHz, and 1.2 ns is 3% of 40 ns. They stay
       two clocks because no chain passes from one to the other.
   * - shift: scan_en
     - ``set_case_analysis 0``
     - ``set_case_analysis 1``
     - Every clock gate is open, and the internal resets follow the reset ports, which the
       tester keeps inactive.
   * - shift: loads
     - 15 fF on ingress and egress, 30 fF on the rest
     - 30 fF on every input and output.
     - The tester's load on every pin.
   * - shift: port budgets
     - One budget for each interface and for the chains, as in func
     - ``-max 16.0`` on every input and output, on core_clk for the core_clk interfaces and
       chains 0 to 7, and on hclk for AHB-Lite, hresetn and chain 8.
     - The tester's budget at 25 MHz replaces every functional budget.
   * - shift: core_rst_n
     - ``set_max_delay`` and ``set_false_path -hold`` from core_rst_n
     - ``set_case_analysis 1``
     - The tester keeps core_rst_n inactive in shift. core_rst_n also clears the bus side's
       core-running flag on hclk, a crossing that the tester's 16 ns budget cannot meet
       within the crossings' one-period bound, and sign-off wants a bound on every crossing,
       so the mode holds the port at 1. Its paths to the core's reset pins through the
       scan_en bypass are then not timed in shift either.
   * - shift: hclk and core_clk crossings
     - ``set_max_delay 11.765``
     - ``set_max_delay 7.142`` and the hold false paths in both directions
     - The functional crossings stay in the netlist, and they keep the functional bound of
       one core_clk period.
   * - shift: drivers, derates and electrical limits
     - As in the sky130 rows for func above.
     - As in func: sg13g2 drivers, 5% cell and net derates, no memory derate and no
       transition or fanout limit in the constraints.
     - As in func.
   * - Engine: clocks and modes
     - None (flat).
     - ``constraints/vamos_engine.func.sdc``: core_clk at 7.142 ns, uncertainty 0.215 and
       0.05 ns, scan_en at 0. ``constraints/vamos_engine.shift.sdc``: 40.0 ns, 1.2 and
       0.05 ns, scan_en at 1.
     - As at the top. The engine has only core_clk.
   * - Engine: drivers, loads and derates
     - None.
     - sg13g2_buf_8 on core_clk and sg13g2_buf_4 on the other inputs, 30 fF on every port,
       5% derates, in both modes.
     - The top drives every engine input from a buffer or register slice in the band, and
       each port sees at most the band's height of wire (161.70 um in release 1.1) and one
       slice register.
   * - Engine: job and sample inputs, job_ready, soft and status outputs
     - None.
     - ``-max 2.0``
     - One hop across the band to a register slice takes 1.36 ns outside the engine
       (clock-to-output, buffer and wire, derate, and skew between the top's slices and the
       engine's clock), so each port gets 2.0 ns and keeps 4.93 ns inside (plan, *Engine
       budgets*).
   * - Engine: soft_ready
     - None.
     - ``set_input_delay -max 2.9``
     - soft_ready also enables the soft output register, so it takes the top's egress budget
       and the top may put a gate or two after its slice register.
   * - Engine: rst_n
     - None.
     - ``set_input_delay -max 3.0``
     - rst_n comes from the top's reset synchronizer in the south pocket over up to 1,800 um
       of buffered wire. It is timed as a synchronous input, through recovery and removal at
       the engine's flops.
   * - Engine: scan ports in func
     - None.
     - ``-max 2.0`` on scan_en, scan_in and scan_out
     - The chains rest in functional mode, and the ports keep the band's budget so that no
       path through them goes untimed.
   * - Engine: shift budgets
     - None.
     - ``-max 18.0`` on every input and output
     - The tester's 16 ns at the top's pins and 2 ns from there to the farthest engine.

Release 1.1
-----------

Release 1.1 changed no macro, clock cell or constraint. The constraint files are those of
release 1.0 (commit 98c9b6d), and both kits keep the same memories and clock-gate cells. The
solver now works in place in the coefficient store, so its lane row registers and their
clock gates are gone from the one RTL, in the sky130 reference as in the IHP part. The
smaller engine gave smaller outlines, and the figures below are from the ``make signoff``
runs at 98c9b6d and 6c057e0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - engine outline (um)
     - 1,831.68 x 1,394.82
     - 1,596.00 x 1,198.26
   * - top outline (um)
     - 4,485.60 x 2,990.40 (13.41 mm2)
     - 3,866.40 x 2,577.60 (9.97 mm2)
   * - keep-out, from its lower-left corner to the outline (um)
     - (3,738.0, 2,242.8), 747.6 square
     - (3,222.0, 1,933.2), 644.4 square
   * - west pins, ingress (y, um)
     - 1,421.28 to 1,540.98
     - 1,215.48 to 1,335.18
   * - east pins, egress (y, um)
     - 1,595.58 to 1,664.88
     - 1,389.78 to 1,459.08
   * - south pins (x, um)
     - 1,873.92 to 2,613.12
     - 1,626.72 to 2,238.72
   * - TopMetal2 supply straps, VDD and VSS
     - 49 and 50
     - 42 and 43
   * - power on the workload, typical corner (mW)
     - 262.4, 60.8 in each engine
     - 215.3, 49.1 in each engine
   * - current per rail, typical corner (mA)
     - 218.7
     - 179.4
   * - clock gates, sky130 and IHP netlists
     - 1,306
     - 310
   * - sky130 reference setup slack at 85 MHz (ns)
     - +1.359
     - +1.439

Every pin kept its edge and layer and moved with the smaller die. The ports themselves did
not change.

Release 1.2
-----------

Release 1.2 changed no port, pin, macro, clock cell or constraint file. It changed the views
that sign-off reads and the flow's wires and repair targets, and the rows below give each
change and its reason (run record *Kit revision and release 1.2*, document *Kit views*).

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Item
     - Release 1.1
     - Release 1.2
     - Reason
   * - cell Liberty in sign-off
     - the flow platform's copy, revision 0.1.3
     - the kit's, revision 0.1.4, at all three corners
     - one revision from synthesis to sign-off, the one whose GDS is streamed
   * - 256x48 memory Liberty in sign-off
     - the flow platform's copy
     - the kit's
     - the same; the files differ only in how one limit is written
   * - via resistance in the flow's estimates and extraction
     - the platform's wire values, a tenth of the technology LEF's
     - the technology LEF's (Via1 to Via4 20 ohm, TopVia1 4, TopVia2 2.2)
     - as sign-off extracts
   * - capacitance at slow and fast in the flow and the hand-off SPEF
     - nominal at every corner
     - nominal times 1.12 at slow and 0.88 at fast
     - sign-off's maximum and minimum RC
   * - setup repair target
     - 0.05 ns
     - 0.15 ns, and 0.10 ns after routing
     - the release's goal of 0.10 ns at slow
   * - power at slow and fast
     - the router
     - sign-off's own power check at each corner
     - one power figure by one tool at every corner
   * - setup slack at slow, engine and top
     - +0.205 and +0.903 ns (0.1.3), +0.019 and +0.885 ns (0.1.4)
     - +0.239 and +0.943 ns
     -
   * - power on the workload, typical corner
     - 215.3 mW, 49.1 mW in each engine
     - 220.0 mW, 50.2 mW in each engine
     -
   * - current per rail, typical corner
     - 179.4 mA
     - 183.3 mA
     -

The outlines, the pin positions, the keep-out and the supply straps are release 1.1's.

Release 1.3
-----------

Release 1.3 adds the register ENGINE_STATUS and changes no port, pin or outline. It is a
functional ECO on release 1.2's routed top, and the engines are release 1.2's, view for
view (plan, *Release 1.3 ECO*, and run record *ENGINE_STATUS ECO and release 1.3*).

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Item
     - Release 1.2
     - Release 1.3
     - Reason
   * - 0x060
     - unmapped, every access gets ERROR
     - ENGINE_STATUS, RO, [3:0] the engines' overflow flags through the snapshot
     - software must see that an engine lost a sample word
   * - ID
     - 0x5641_4D01
     - 0x5641_4D02, [7:0] the version
     - tells software that ENGINE_STATUS is there
   * - snapshot request after a core reset
     - taken as soon as the core leaves reset
     - taken once the core's tables are ready
     - a request answered just before a core reset could be captured again
   * - top cells placed, sign-off's count
     - 24,014
     - 24,079, 65 more; sign-off's frozen check counts 61 of them as added, fillers apart
     - the ECO's logic
   * - pins, outline, LEF abstract
     - as in release 1.1
     - unchanged; the abstract LEF is byte for byte release 1.2's
     - the ECO moves no pin and no start cell
   * - engine views
     - release 1.2's build
     - the same files
     - the engines were not rebuilt

A chip team that holds release 1.2 keeps the LEF and every engine view, and renews the top's
GDS, netlist, Liberty of all three corners, SPEF of all three corners and SDC of both modes
(``make handoff``), since the new cells and rerouted nets change the top's timing inside.
Software that reads ID finds version 2, and the snapshot's new rule only delays the answer
to a request that a core reset cut.

Release 1.4
-----------

Release 1.4 gates the clocks of the engines' idle units and rebuilds both levels from the
RTL, which now holds release 1.3's ENGINE_STATUS. No port, pin, outline, register or
function changes, and the burst still takes 5,658 cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Item
     - Release 1.3
     - Release 1.4
     - Reason
   * - clock gates in each engine
     - 29
     - 49: one a unit for the equalizer, solver, estimator and canceller, the canceller's
       tap read-back, and 15 in the MAC array
     - the idle units' registers drew most of the engine's power
   * - engine cells, synthesized
     - 47,083
     - 45,429, as the MAC array's gates replace the load-enable logic of its lanes
     - the same function with gated registers
   * - engine utilization at start
     - 53.0%
     - 52.25% of the same core, below the target's tolerance of 0.5 points
     - the outline is kept as frozen
   * - power at typ_1p20V_25C, sign-off
     - engine 50.20 mW, block 219.96 mW
     - engine 26.76 mW, block 127.04 mW
     - clock gating
   * - clock gates in the sky130 reference
     - 310
     - 390, the same wrapper on sky130_fd_sc_hd__sdlclkp_1
     - one RTL for both kits
   * - views
     - release 1.3's build
     - every view rebuilt
     - both levels are laid out again

A chip team that holds release 1.3 renews every view (``make handoff``): GDS, LEF, Liberty of
all three corners, netlists, SPEF of all three corners and SDC of both modes, of the engine
and the top. The top's LEF keeps release 1.3's outline and every pin where 1.3 had it, since
the floorplan places the pins from a table written from that layout, while the engine's own
pins moved within their spans inside the block. The Liberty's timing and power are new.
Software sees no change.

Engine outline at 53%
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Item
     - Release 1.4
     - This change
     - Reason
   * - engine outline and abstract
     - 1,596.00 x 1,198.26 um, 52.25% at start
     - 1,583.52 x 1,190.70 um, 53.00% at start, pins moved inside the block
     - the specification's 53% for the gated netlist
   * - top outline, pins, keep-out
     - 3,866.40 x 2,577.60 um, 202 pins from pins.txt
     - unchanged
     - chip integration keeps its abstract
   * - top views
     - release 1.4's build
     - new GDS, netlist, Liberty, SPEF and SDC
     - the engines move and the top is laid out again

A chip team keeps the top's LEF and renews every other view of both levels.

