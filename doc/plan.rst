vamos_canceller plan
====================

The block separates the two users of a VAMOS pair on the GSM uplink. Each of 48 carriers
delivers one paired burst per 577 us slot: two users on different training sequences in one
slot, 156 symbols, two receive antennas. Four identical engines each take a paired burst,
equalize the stronger user with a widely linear MMSE filter and a four-state Viterbi
detector, subtract that user from the received samples, and then retrain and equalize the
weaker user on the residual. The top level schedules bursts onto engines, keeps the training
and pairing tables behind an AHB-Lite slave, and releases the soft decisions in slot and
carrier order.

The design is a port of a sky130 part that ran at 85 MHz for 32 carriers. This version
closes at 140 MHz on IHP SG13G2 for 48 carriers. The same RTL with the sky130 memory and cell
wrappers is synthesized for sky130 at 85 MHz as the reference netlist, and both netlists must
give identical soft-decision streams on the sustained workload.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells (estimate)
     - Macros
   * - vamos_engine
     - u_engine_0 to u_engine_3, hardened once and placed four times
     - 60,000 (18,000 in the first plan)
     - 4
   * - vamos_canceller
     - the top
     - 11,000 of its own
     - 2

The MAC lane count LANES sizes the engine. Eight lanes were planned and seven to ten are
accepted after the first synthesis. The engine uses seven, the setting nearest the planned
size. The first plan counted 18,000 cells an engine and 83,000 for the whole design. The
first synthesis at seven lanes gave about 60,000 an engine, so the engine's estimate is
corrected to 60,000 and its sign-off ceiling to twice that, 120,000. The whole design is then
about 256,000 cells. Nothing was padded or cut to reach the new figure.

Most of the difference is the solver's row registers and its controller, which the first plan
did not count (see *Design review*, finding 1). A synthesis of the engine that keeps the
hierarchy, at the RTL of the covariance-window change, gives these counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Contents
   * - solver
     - 25,228
     - 15,769 in the seven lanes' row registers and read multiplexers, 8,174 in the
       controller and 1,285 in the reciprocal square root
   * - estimator
     - 11,316
     - lane configuration walkers, sample window, edge register, write-back
   * - equalizer
     - 11,206
     - 6,746 in the filter control and soft output, 3,121 in the Viterbi detector and
       1,339 in the traceback
   * - mac_array
     - 8,137
     - seven 12 x 12 multipliers with 32-bit accumulators and the write-back chain
   * - canceller
     - 2,865
     - tap registers, decision register and the cancellation pipeline
   * - burst_bank, engine_control, memory wrappers
     - 1,047
     -
   * - vamos_engine itself
     - 2,990
     - port registers and the logic between the units
   * - total
     - 60,989
     - 58,333 without buffers and tie cells

Release 1.1 recovers most of the solver. Its row registers held a second copy of the
covariance, which the coefficient store already holds, so the solver now works in the store
(see *Solver*). The plan expected about 7,000 cells for the new solver. A synthesis of the
1.1 engine that keeps every module (``make synth-engine-units``) gives these counts, each
module's own cells, with every instance counted:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0
     - 1.1
     - Contents in 1.1
   * - solver
     - 25,228
     - 11,557
     - 10,236 in the controller, the row registers and the two-element pipeline, 1,321
       in the reciprocal square root
   * - estimator
     - 11,316
     - 11,287
     - as in 1.0, less the write-back's snoop flag
   * - equalizer
     - 11,206
     - 11,468
     - filter control and soft output 6,909, Viterbi detector 3,187, traceback 1,372
   * - mac_array
     - 8,137
     - 8,492
     -
   * - canceller
     - 2,865
     - 2,902
     -
   * - burst_bank, engine_control, memory and clock gate wrappers
     - 1,047
     - 1,057
     -
   * - vamos_engine itself
     - 2,990
     - 1,247
     - port registers and the logic between the units
   * - total
     - 60,989
     - 48,010
     -

The 1.0 rows add up to 62,789, not to the total of 60,989 that its synthesis reported, so one
of its rows was misread then. The solver came out about 4,500 cells above the plan's
expectation. The flat synthesis that the flow uses gives 47,087 cells for the 1.1 engine,
under release 1.1's goal of 48,000, and each run record lists the flat total of its run. The
specification's ceiling of 120,000 stays as it was.

Engine
------

An engine takes a job (carrier, both training sequences, a reorder reservation) followed by
the burst's 156 sample words, which go into the free one of its two burst stores. When the
burst is complete and the previous job is done, the engine runs these phases on its MAC
array:

1. Stream energies, which fix the normalizing shifts, and the channel taps of both users
   from the 16-symbol training core. The user with more tap energy is the stronger one.
2. The 20 x 20 covariance of the stronger user's observation vectors (two antennas, I and Q,
   five taps) over the 26 training positions 61 to 86, and its cross-correlation with the
   training sequence over the same positions. Both go through the write-back chain into the
   coefficient store.
3. The solver: right-looking Cholesky with forward substitution as a 21st column and one
   reciprocal square root unit, then back substitution, in place in the coefficient store.
   It gives 20 weights.
4. The equalizer: the 20-tap filter on the lanes, then the four-state Viterbi detector at
   one add-compare-select step per cycle, traceback and 6-bit soft outputs.
5. The canceller regenerates the stronger user's decisions through its channel taps and
   writes the saturated difference into the residual store.
6. Phases 1 to 4 again for the weaker user, on the residual.

The arithmetic of each unit, its formats and its schedule are given in *Engine arithmetic*,
*Solver* and *Equalizer*. The ports, word formats and registers that a user of the block
sees are in *Interface*.

Cycle budget
------------

The specification allows 1,400 + 33,600 / LANES cycles for one paired burst, and at least
4,800. The cycle-level schedule in the model follows the RTL's state machines phase by phase
(``python3 model/schedule.py``), and the top-level workload measures the same figure at the
ports as the longest busy run of any engine.

.. list-table::
   :header-rows: 1

   * - Phase
     - 7 lanes
     - 8 lanes
     - 10 lanes
   * - stronger user: energies, taps of both users, strength, shifts
     - 220
     - 208
     - 200
   * - stronger user: covariance base entries and cross-correlation
     - 384
     - 334
     - 286
   * - stronger user: covariance edge corrections and hand-over
     - 266
     - 250
     - 238
   * - stronger user: solver
     - 1,248
     - 1,248
     - 1,248
   * - stronger user: equalizer and soft output
     - 702
     - 625
     - 549
   * - cancellation
     - 162
     - 162
     - 162
   * - weaker user: energies and shifts
     - 76
     - 78
     - 82
   * - weaker user: covariance, solver, equalizer (as above)
     - 2,600
     - 2,457
     - 2,321
   * - burst
     - 5,658
     - 5,362
     - 5,086
   * - budget
     - 6,200
     - 5,600
     - 4,800

The covariance is built from 74 lag correlations over the window with edge corrections for
the other 136 entries. That form was the plan's reserve, taken when the covariance still ran
over 48 positions and the direct form left the burst over budget. Over the 26 training
positions the lag form is still about 230 cycles a user shorter and is kept.

The solver works in the coefficient store (see *Solver*), whose one read and one write port
bound it to two entries a cycle at any lane count, so its 1,247 cycles from start to done
(1,248 in the engine, with the cycle that passes done on) do not shrink with more lanes. The
burst then fits the budget at 7 lanes (5,658 against 6,200) and 8 lanes (5,362 against
5,600), but no longer at 9 lanes (5,226 against 5,133) or 10 (5,086 against 4,800). The
workload measures 5,658 cycles at 7 lanes. The engine uses seven lanes. The solver with lane registers took 615 cycles at 7
lanes, and the burst 4,392, but it cost about 15,800 cells an engine in row registers and
their multiplexers.

Engine budgets
--------------

Every engine port faces the 160 um band between the engine rows, and the top puts a
register slice in the band at each engine's pins. A port path is therefore one hop of at
most 400 um (across the band and along it to the slice), about 70 fF. From a slice register
to an engine input the outside time is 0.59 ns of clock-to-output, 0.42 ns of buffer and
wire, 0.05 ns of derate and 0.30 ns of skew between the top's slices and the engine's mean
clock arrival, 1.36 ns in all. Each engine input and output therefore gets 2.0 ns outside
and leaves 4.93 ns inside. soft_ready also enables the soft output register and takes the
top's egress figures, 2.9 ns outside. rst_n comes from the reset synchronizer in the south
pocket over up to 1,800 um of buffered wire and gets 3.0 ns. In shift mode every engine port
gets 18 ns, the tester's 16 ns at the top's pins and 2 ns to the farthest engine. Inputs are
driven by sg13g2_buf_4 and every port sees 30 fF.

Memories and wrappers
---------------------

Every memory sits behind one wrapper with one registered read cycle in both kits. A read
issued in cycle n is in the wrapper's output register in cycle n+2, and the register holds
that word until the next read returns, whatever is written in between. Nothing stands
between a macro's data output and that register, because the IHP macros' clock-to-output at
the slow corner takes about 5.3 ns of the 7.14 ns period.

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - IHP macro
     - sky130 macros
   * - burst store 0 and 1
     - store_256x48
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - two sky130_sram_1kbyte_1rw1r_32x256_8
   * - residual store
     - store_256x48
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - two sky130_sram_1kbyte_1rw1r_32x256_8
   * - coefficient store
     - dual_256x32
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - one sky130_sram_1kbyte_1rw1r_32x256_8
   * - reorder buffer (two, top)
     - dual_256x32
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - one sky130_sram_1kbyte_1rw1r_32x256_8 each

The BIST ports of the IHP macros are tied off and A_DLY and B_DLY are tied to 1. Clock gates
go through the clock_gate wrapper, which maps to sg13g2_slgcp_1 on IHP and to
sky130_fd_sc_hd__sdlclkp_1 on sky130. Synchronizers and the core reset synchronizer have
wrappers of their own.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Setup uncertainty
     - Hold uncertainty
     - Logic
   * - core_clk
     - 7.142 ns (140 MHz)
     - 0.215 ns (3%)
     - 0.05 ns
     - engines, scheduler, active tables, reorder buffer, ports
   * - hclk
     - 14.285 ns (70 MHz)
     - 0.429 ns (3%)
     - 0.05 ns
     - AHB-Lite slave, shadow tables and committed image

The two clocks are asynchronous. There are two modes. In ``func`` both clocks run at their
own rates. In ``shift`` scan_en is 1 and both clock ports carry a 25 MHz scan clock (40 ns,
1.2 ns setup uncertainty). Setup is signed off at slow_1p08V_125C and hold at the slow and
fast_1p32V_m40C corners, with 5% on-chip variation on cells and nets.

The port budgets count from the mean clock arrival at the port registers, and every minimum
delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (func)
     - Load
   * - ingress
     - west
     - 3.2 ns
     - 15 fF
   * - egress
     - east
     - 2.9 ns
     - 15 fF
   * - slot strobe
     - south
     - 3.9 ns
     - 15 fF
   * - AHB-Lite, hresetn
     - south
     - 7.1 ns
     - 30 fF
   * - scan (shift)
     - south
     - 16 ns
     - 30 fF

Inputs are driven by sg13g2_buf_4 and the clock ports by sg13g2_buf_8. Every input is
captured in a register at its pin and every output leaves a register, with two exceptions
that the handshakes need. egress_ready also enables the egress output register directly,
which leaves 4.0 ns from the pin to the enable after the 2.9 ns budget and the uncertainty.
The AHB address phase is decoded from the pins into the response registers, so a read takes
one wait state and an IDLE transfer none. The same holds at the engine's soft port.

Resets
------

Each clock has its own active-low reset, and either can be asserted alone.

core_rst_n is sampled as data by two flip-flops on core_clk, so both its edges are
synchronous. The synchronized reset clears ingress_ready and egress_valid on the next edge,
and a third flip-flop resets the rest of the core one edge later. On release the order is the
same, so the handshake outputs can rise only after the logic behind them has left reset, and
a neighbor never sees them change between edges. core_clk must run while core_rst_n is
asserted. Bursts in flight are lost. After the release the core asks the hclk side for the
committed table image and holds ingress_ready at 0 until that copy is done, or until the hclk
side answers that nothing was committed. A sticky bit in hclk tells software that the core
was reset, and AHB accesses to core-domain targets get ERROR while the core is in reset.

hresetn is the fabric's reset, which AHB-Lite releases on an hclk edge, so the slave uses it
directly and its recovery and removal are timed. It resets the bus state, the control
registers and the commit handshake, but neither the shadow tables nor the committed image.
The core keeps running on its active tables. After hresetn, shadow writes and commits get
ERROR until any copy that the reset cut has drained on the core side.

In shift mode scan_en holds the synchronized resets at the raw reset ports, which the tester
keeps inactive.

Tables and slots
----------------

The training table (16 sequences of 26 bits, sets 1 and 2) and the pairing table (48 entries
of valid, user 0 sequence and user 1 sequence) exist four times: the shadow copy and the
committed image in hclk, and two active banks in core_clk. A commit copies the shadow into
the spare bank at a slot strobe, and only then updates the committed image. Each burst
carries its slot's parity in ingress_tag[6], the core counts the stream's slots from it, and
a commit taken at strobe k applies from the stream's slot k. Every burst of one slot
therefore uses one table version however late it is scheduled. The full rules and the
collision cases are in *Interface*.

Floorplan
---------

The floorplan's derivation from the synthesized netlist is in *Floorplan and power grid*. In
short, the top is a 1.5:1 rectangle with the engines in two rows around a 160 um band, the
keep-out for the chip's process monitor in the north-east corner (a sixth of the width by a
quarter of the height, with no cells and no routing below TopMetal1), ingress pins on the
west edge, egress on the east edge and the AHB-Lite, strobe, clock, reset and scan pins on
the south edge. The engine starts at 53% utilization, and the channels between engines are
at most 25 um. Since release 1.1 the engines stand 10 um from the die edges, 10 um from
each other in the north row and 10 um short of the keep-out, which is 644.40 um square.

RTL freeze
----------

The RTL was frozen at commit dc880e7, after the first whole sign-off runs of both levels,
and the floorplan of release 1.0 used the first two outlines of the table. Release 1.1 froze
both outlines again from its own netlist and uses the last two. The cores are the extent of
the rows in the final databases of the signed-off 1.0 build and of the 1.1 build.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Die (um)
     - Core (um)
   * - vamos_engine
     - 1.0
     - 0 0 1,831.68 1,394.82
     - 3.84 3.78 1,827.84 1,391.04
   * - vamos_canceller
     - 1.0
     - 0 0 4,485.60 2,990.40
     - 3.84 3.78 4,481.76 2,986.20
   * - vamos_engine
     - 1.1
     - 0 0 1,596.00 1,198.26
     - 3.84 3.78 1,592.16 1,194.48
   * - vamos_canceller
     - 1.1
     - 0 0 3,866.40 2,577.60
     - 3.84 3.78 3,862.56 2,570.40

Since the freeze an RTL change needs a reason from a sign-off report, a review finding or a
failing test, and the run record that gives it. The covariance window moved to the
training positions at commit 5c1acb9 (see *Design review*, review of the covariance-window
change, and the run record of that change). It changed two constants in the estimator and
kept both outlines.

Release 1.1 changed the solver's architecture to recover engine area. The solver works in
the coefficient store instead of the lanes' row registers, and its schedule was reviewed on
its own before the RTL was written (see *Design review*, Review of the area recovery). The
smaller netlist gave the engine a new outline at 53%, which was frozen in the engine's
floorplan script, and the top's die follows from the engine's abstract. The engine is
1,596.00 x 1,198.26 um instead of 1,831.68 x 1,394.82 um, and the die 9.97 mm2 instead of
13.41 mm2.

Power
-----

The engine's grid is Metal1 rails, Metal5 straps and TopMetal1 straps, with its supply pins
on TopMetal1. The top adds TopMetal2 straps, which also join the engines' TopMetal1 pins.
The 2% static drop per rail is shared between the levels because their drops add: 1% inside
the engine, fed at its pins, and 1% at the top, fed at the TopMetal2 strap ends on the die
edge. Current density is held to the technology LEF's DC current limits by our own script.

Scan
----

Each engine has four chains. The top has nine. Chains 0 to 7 carry core_clk flops and pass
through two engine chains each, and chain 8 carries every hclk flop, so no chain changes
clock domain. scan_en also enables every clock gate and holds the synchronized resets at the
raw reset ports. No chain starts or ends on a synchronizer's first stage, and the memories
are not scanned. Flops are swapped after the floorplan and the chains are stitched by
location after global placement.

Release 1.3 ECO
---------------

Release 1.3 adds ENGINE_STATUS at 0x060 and reads ID as version 2 (see *Register map* in the
interface). It also makes the core take a snapshot request only while its tables are ready,
which the review of the register found necessary (see *Design review*, Review of the overflow
register). The change is a functional ECO on the routed top of release 1.2. rtl/, tb/ and
the flow scripts of both levels stay as they are, so make still builds the 1.2 databases,
and the RTL and bench changes are patches in eco/ that make applies to a copy under build/.
The engines are not rebuilt.

The ECO stage writes the new logic gate by gate from the patched RTL, in front of the D pins
of the registers whose next state changes, so no start cell is removed. Sign-off proves the
result equal to the patched RTL resynthesized. The plan is the table below, 65 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Group
     - Cells
     - What it does
   * - flag registers, tie cells
     - 8
     - u_counters.snapshot_overflow[3:0], scan flops on the snapshot clock gate's tree
   * - flag buffers, diodes
     - 8
     - a buf_4 and a diode beside each engine's status_overflow pin
   * - snapshot handshake
     - 3
     - the capture enable and the acknowledge wait for u_tables.tables_ready
   * - data phase decode
     - 19
     - access_index at 0x018 and the indices at which the 1.2 decode reads ID
   * - hrdata next state
     - 16
     - bits 3:0 take the flags at 0x018, ID's set bits clear there, bits 1:0 of ID change
   * - address phase
     - 11
     - a word read of 0x060 with a snapshot held gets OKAY and a read phase

Each new cell is placed at the mean of the pins it connects to, and takes the nearest run of
abutting filler cells that it fits in. Only those fillers are removed, and their remaining
sites are filled again. The buffers and diodes sit at the engine pins, and each flag
register on a leaf of the snapshot clock gate's tree that had room under the fanout limit
of 8, beside that leaf's registers. The new registers join the scan chain of a register on
the same leaf, straight after it, so the shift simulation runs through them. About 130 nets
change their pins, and only those lose their wires before the router's incremental passes.
