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
     - 30 fF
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
The core keeps running on its active tables. After hresetn, shadow writes, commits and
snapshot requests get ERROR until any copy that the reset cut has drained on the core side.

In shift mode scan_en holds the synchronized resets at the raw reset ports, which the tester
keeps inactive.

Tables and slots
----------------

The training table (16 sequences of 26 bits, sets 1 and 2) and the pairing table (48 entries
of valid, user 0 sequence and user 1 sequence) exist four times: the shadow copy and the
committed image in hclk, and two active banks in core_clk. A commit copies the shadow into
the spare bank at a slot strobe, and only then updates the committed image. Each burst
carries its slot's parity in ingress_tag[6]. The core finds where each slot begins in the
ingress stream, from the parity, the carrier order and the strobes, and a commit taken at a
strobe switches banks at the first burst that begins a slot after it. The bank never changes
inside a slot, so every burst of one slot uses one table version however late it is
scheduled. The neighbor's rules, the inputs that cannot be resolved and the collision cases
are in *Interface*.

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
   * - vamos_engine
     - 1.4
     - 0 0 1,583.52 1,190.70
     - 3.84 3.78 1,579.68 1,186.92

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

Release 1.4's clock gating took the load-enable logic out of the MAC array, and the engine
fell to 45,429 cells, 52.25% of the 1.1 core. Its outline was derived again at 53% from that
netlist in the same shape and frozen, while the top keeps its die, pins and band (floorplan
document, Engine outline).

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

Clock gating
------------

Most of an engine's power is its clock. Sign-off's power check of release 1.3 on the
sustained workload gives an engine 50.20 mW at typ_1p20V_25C, and its instance table splits
it as below (``make power-units`` groups the table by the RTL's hierarchy and by cell kind).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flops on the free clock
     - Flop power (mW)
   * - equalizer with Viterbi detector and traceback
     - 1,789
     - 1,789
     - 9.74
   * - solver with the reciprocal square root
     - 1,310
     - 827
     - 5.60
   * - estimator
     - 1,415
     - 697
     - 4.83
   * - MAC array
     - 630
     - 630
     - 4.08
   * - canceller
     - 746
     - 350
     - 2.04
   * - burst bank, store wrappers, phase sequencer
     - 436
     - 314
     - 1.80
   * - engine
     - 6,326
     - 4,607
     - 28.09

The other 22.11 mW are the clock tree (10.65 mW, of which its 658 sg13g2_buf_4 buffers draw
8.15 mW), the memories (5.93 mW), the other logic (5.47 mW) and the 29 clock gates of release
1.3 (0.06 mW). The top's own cells draw 19.15 mW, so the four engines are 200.8 of the block's
219.96 mW. A flop on the free clock costs about 5.5 uW at 140 MHz whatever its data do (the
phase sequencer's 13 flops draw 0.074 mW), and a flop behind a closed gate costs almost
nothing.

Each unit works only in its own phases of the burst (see *Cycle budget*), so release 1.4 puts
every register that runs on the free clock behind a gate that is open only in the unit's
phases. The phase sequencer keeps one enable register for each unit. It rises on the edge at
which the sequencer enters the unit's phase, which is also the edge that raises the unit's
start pulse, and falls four cycles after the phase ends. An enable is a register of the
sequencer with no logic after it, so its path to the gate is only wire. Reset sets every
enable, so the gates are open while rst_n is low and the units see clock edges then. The MAC
array's lanes are gated by their own load enables instead, which are open about half the
burst. Every gate is the clock_gate wrapper, so the sky130 reference maps it to its own gating
cell, and scan_en opens every gate, as it does the existing ones.

.. list-table::
   :header-rows: 1
   :widths: 28 30 8 20 14

   * - Gate
     - Registers
     - Flops
     - Enable
     - Open cycles a burst
   * - u_equalizer.u_clock_gate
     - every register of the equalizer, Viterbi detector and traceback
     - 1,789
     - equalizer_clock_enable
     - 1,412 (2 x (702 + 4))
   * - u_solver.u_clock_gate
     - every solver register but its 21 rows, with the reciprocal square root
     - 827
     - solver_clock_enable
     - 2,504 (2 x (1,248 + 4))
   * - u_estimator.u_clock_gate
     - every estimator register but its lane configurations and windows
     - 697
     - estimator_clock_enable
     - 1,604 (870 + 726 + 8)
   * - u_canceller.u_clock_gate
     - the cancellation pipeline
     - 333
     - canceller_clock_enable
     - 166
   * - u_canceller.u_tap_read_gate
     - the tap read-back (count, read port, arrival)
     - 17
     - canceller_clock_enable or the tap load and the tap read's own registers
     - 190
   * - u_mac_array.g_lane[L].u_product_gate, seven
     - lane L's product
     - 24 each
     - operand_valid[L]
     - 2,192 to 4,134
   * - u_mac_array.g_lane[L].u_accumulator_gate, seven
     - lane L's accumulator
     - 32 each
     - product_valid[L], a register of the array
     - as the lane's product
   * - u_mac_array.u_chain_gate
     - the write-back chain
     - 224
     - capture or shift
     - 608

The open cycles come from the model's schedule at seven lanes (``python3 model/schedule.py``),
and every burst of the workload gives exactly these edge counts (``make gated-edges``). The canceller's taps are loaded while the estimator
runs, so its tap read-back needs the tap load in its enable. The registers that stay on the
free clock are the sequencer, the burst bank's job registers, the MAC array's two valid
flags a lane, and the store wrappers' output registers, and the gates of release 1.3 stay on
the free clock too, so no flop sits behind two gates.

A unit needs the edge at which the sequencer leaves its phase, which clears its done pulse
and takes its last write. A gate that closed before that edge would leave the done pulse
standing, and one that opened a cycle late would miss the start pulse, so the bench fails in
both cases. The four cycles after that edge are margin, which the bench cannot see, and a
gate that stays open changes nothing at the ports either. So assertions on the free clock
hold each enable register to the sequencer's state, each unit asserts that the release 1.3
gates inside it are closed while its own gate is closed, and a monitor beside the bench
checks every gated clock's edges against the cycles that its enable's source allows, with
the tail of exactly four cycles (see *Review of the power recovery* in the design review).

The estimate below takes 5.5 uW for each flop on the free clock and scales it by the share of
cycles that its gate is closed. Below a gate the tree's last levels stop too, which we count
as three quarters of the tree's 1.68 uW a sink.

.. list-table::
   :header-rows: 1

   * - Unit
     - Closed share
     - Flops saved (mW)
     - Tree saved (mW)
   * - equalizer
     - 75%
     - 7.4
     - 1.7
   * - solver
     - 56%
     - 2.5
     - 0.6
   * - estimator
     - 72%
     - 2.8
     - 0.6
   * - canceller
     - 97%
     - 1.9
     - 0.4
   * - MAC array lanes and chain
     - 50% and 89%
     - 2.2
     - 0.5
   * - engine
     -
     - 16.7
     - 3.8

With 0.3 mW for the 20 new gates and their buffers and 0.1 mW for the sequencer's 20 new
flops, the estimate is 30.1 mW an engine at typical against the goal of 40.0 mW, and
4 x 30.1 + 19.15 = 140 mW for the block against 180.0 mW. At fast_1p32V_m40C the engine
scales as in release 1.3 (61.78 mW for 50.20) to 37.0 mW, and the block with the top's own
23.37 mW to about 171 mW against 262.4 mW. The closed shares count a burst of 5,658 cycles
with no idle time, while the workload leaves each engine idle about 16% of the time, so the
estimate is on the safe side. Setup at the gates' enable pins is
taken against the gate's own clock pin, which is earlier than its registers' clock by the
tree below the gate, so the flow places each gate beside its registers and builds the tree
below it to the insertion delay of the free branches.

The memories were checked for accesses without use on the workload (``make memory-access``).
With these wrappers an enabled macro always reads or writes, so no macro is enabled idle.
The equalizer's weight reads in the cycles of its filter phase in which no block is loaded
are taken by nobody, 28 of the coefficient store's 6,062 accesses a burst, and its tail read
and first preload read fetch the same sample word, 24 reads a pass. Together they are under
0.03 mW, so the RTL keeps them.

Memory accesses
---------------

Every burst gives each memory of an engine the same accesses. The schedule monitors count
them from status_busy's rise to eight cycles after its fall on every run of the bench, and
``make memory-access`` gives the same counts on the workload. The burst store that the burst processes takes its
reads and the equalizer's writes; the other takes the next job's samples, 156 writes each,
and no read. No memory of an engine is accessed outside a burst except by those sample
writes, and no single-port store reads in a write cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Port
     - Reads a burst
     - Writes a burst
   * - burst store being processed
     - A
     - 1,091
     - 156
   * - burst store taking the next job
     - A
     - 0
     - 156 a job
   * - residual store
     - A
     - 840
     - 312
   * - coefficient store
     - A (write)
     - 0
     - 2,370
   * - coefficient store
     - B (read)
     - 3,692
     - 0

tests/cases/memory_access/schedule.txt holds these counts for the monitors.

Release 1.3 ECO
---------------

Release 1.3 added ENGINE_STATUS at 0x060 and reads ID as version 2 (see *Register map* in the
interface). It also made the core take a snapshot request only while its tables are ready,
which the review of the register found necessary (see *Design review*, Review of the overflow
register). It was built as a functional ECO on the routed top of release 1.2, with the RTL and
bench changes as patches that make applied to a copy, and 65 cells written gate by gate into
1.2's final database (run record *ENGINE_STATUS ECO and release 1.3*). Release 1.4 takes the
change into rtl/ and tb/ and rebuilds both levels, so the ECO stage is gone from this tree,
and release 1.3 is rebuilt from its own commit.
