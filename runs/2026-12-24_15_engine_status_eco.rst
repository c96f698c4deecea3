ENGINE_STATUS ECO and release 1.3
=================================

Each engine has a sticky status_overflow output, set when a sample word arrives with no job
open. In release 1.2 the top connected the four nets to the engines and nothing read them,
so synthesis left them unloaded and software could not see that an engine lost a word.
Release 1.3 adds ENGINE_STATUS at 0x060, read through the counter snapshot, and reads ID as
version 2. It is a functional ECO on release 1.2's routed top: rtl/, tb/ and the flow scripts
of both levels are unchanged and make still builds the 1.2 databases, the RTL and bench
changes are patches in eco/, and a scripted stage edits 1.2's final database. The engines
are 1.2's.

Review and RTL
--------------

The interface text came first (commit 44466aa). One reader given only the requirements and
the changed sections found nine faults (*Design review*, Review of the overflow register,
findings 27 to 35). Eight were in the text. Finding 29 was a hazard of release 1.2's snapshot
handshake: a core reset just after a capture clears the core's acknowledge, and if hclk had
already seen it the core could capture again after the reset while snapshot_valid was 1.
The patch therefore also makes the core take a request and raise its acknowledge only while
its tables are ready. The reader's alternatives, a live view and a software clear, were not
taken.

The patched top resynthesizes to 15,942 cells by synthesis's count (release 1.2: 15,953),
with the four registers ``u_counters.snapshot_overflow[3:0]``.

The ECO
-------

``flow/top/functional_eco.tcl`` writes the logic gate by gate from the patched RTL, in front
of the D pins of the registers whose next state changes (hrdata, hresp, error_phase,
read_phase, the snapshot acknowledge and the capture gate's enable), so no start cell is
removed. The plan counted 65 cells (plan, *Release 1.3 ECO*), and the stage stops above
twice that. Each new cell goes to the mean of the pins it connects to and takes the nearest
run of abutting fillers that it fits in. Only those fillers are removed, and the rest of
their sites are filled again. The flag registers hang on four leaves of the snapshot clock
gate's tree that had room under the fanout limit of 8, and each joins chain 1 straight
after a register of its leaf. Only the nets whose pins changed lose their wires before the
router's incremental passes.

.. code-block:: text

   eco: the plan estimates 65 new cells
   scan: u_counters.snapshot_overflow\[0\]$_DFF_P_ after u_counters.snapshot_padded\[8\]$_DFF_P_ in chain 1
   eco: 129 nets to route again
   eco: 169 cells added (65 of them not fillers), 112 removed, 0 moved, 129 nets rerouted
   figures: eco wns 0.911 tns 0.000 hold_slow 0.347 hold_fast 0.124 hold_tns 0.000 overflow_adjusted 588 drc 0 antennas 0

The 112 fillers removed were 67 fill_8, 24 fill_4, 12 fill_2 and 9 fill_1, and 104 fillers
went back into the rest of their sites. The stage takes 5 seconds.

Three attempts failed before this one, each in a working build:

* Sign-off could not read the netlist, since each new gate and its output net had the same
  name, which Verilog does not allow. Instances are now named ``u_eco_*``.
* Sign-off's fanout check failed on one inverter that cleared ID's set bits at 0x018: 11
  pins against the limit of 8. Two inverters now share them, one for each half of hrdata.
* Equivalence with the resynthesized RTL failed on hrdata[0] and hrdata[1]. The first ECO
  changed ID's two low bits at index 0 only, but release 1.2's decode reads ID at every
  index whose bits 2:0 are 0 and which is no table entry or counter, mapped or not, and the
  patched RTL keeps that decode. The ECO now decodes the same set of indices (12 gates in
  place of 4).

The frozen start is 1.2's final DEF, since sign-off's router reads an older database
schema than the flow writes.

Results
-------

``make signoff SIGNOFF_RECORD=--record`` ran once from a clean checkout of commit 44ad14e
with an empty build folder, from 00:22 to 01:34, and every one of its 29 steps passed. The
engine and release 1.2's top came out byte for byte as released: the 1.2 top's GDS has the
SHA-256 dd91992b... of release 1.2's run. The ECO's GDS (798b9cba...) equals the one of the
working build.

.. code-block:: text

   PASS signoff-engine: SIGNOFF PASS vamos_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS signoff-top: SIGNOFF PASS vamos_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS signoff-eco: SIGNOFF PASS vamos_canceller-eco: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 136 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS signoff-power: PASS signoff_power: vamos_canceller_eco slow 179.12 mW 165.86 mA, typ 219.96 mW 183.30 mA, fast 270.47 mW 204.90 mA; highest at fast
   PASS scan-shift-eco: PASS chain 8 (hclk, scan_in[8] to scan_out[8]) length 1762
   PASS eco-status-netlist: PASS engine_status_check force: on the netlist each engine's stray word sets its own bit alone, and the snapshot follows its rule across core resets
   PASS eco-mutants: PASS engine_status_check mutants: 64 of 67 killed, 3 listed survivors
   29 passed, 0 failed

``make release`` followed on the same build, from 01:34 to 02:08, and passed sign-off's
release bars at every level (``SIGNOFF PASS vamos_engine: 30 passed``, ``SIGNOFF PASS
vamos_canceller: 31 passed``, ``SIGNOFF PASS vamos_canceller-eco: 32 passed``) and wrote the
hand-off views, whose top netlist holds the ECO's 61 logic cells (the four diodes are
physical cells and are not in it).

The frozen check kept ports, pins, pin order, outline and placement with no exception, and
the clock tree with the four new sinks as its only exception. Its figures are cells_moved 0,
cells_added 61, cells_removed 0 and nets_rerouted 167, against goals of 0, 130, 0 and 260.
Sign-off's mutant draw on the patched RTL caught 30 of 30 and 18 of 20 in control logic at
the ECO's top. The two survivors are release 1.2's (``job_take`` in engine 3's burst bank
and the solver's row 14). One drawn mutant falls on a line that the patch changed,
read_error's ``~snapshot_valid`` stuck at 0, and the ahb_protocol run catches it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, sign-off unless named
     - Release 1.2 top
     - ECO top (1.3)
     - Goal
   * - setup slack at slow, func (ns)
     - +0.943
     - +0.944
     - 0.10 at least
   * - hold slack (ns)
     - +0.124
     - +0.124
     - 0 at least
   * - flat check: setup at slow, hold at fast (ns)
     - +0.239, +0.124
     - +0.239, +0.124
     - 0.10, 0 at least
   * - power at slow, typical, fast (mW)
     - 179.12, 219.95, 270.47
     - 179.12, 219.96, 270.47
     - 262.4 at typical at most
   * - stacked drop VDD, VSS at typical; worst segment
     - 0.177%, 0.171%; 15.8%
     - 0.177%, 0.171%; 15.8%
     - 2%; 100%
   * - placed cells, cell area (um2)
     - 24,014, 533,515
     - 24,079, 534,357
     -
   * - die area (um2)
     - 9,966,033
     - 9,966,033
     - 11,800,000 at most
   * - scan chain 1 (bits)
     - 3,666
     - 3,670
     -
   * - bench runs, lines covered
     - 10, 99.51%
     - 11, 99.51%
     - all pass, 90%
   * - sky130 reference setup at 85 MHz (ns)
     - +1.439
     - +1.104
     - 0 at least

The sky130 reference is now synthesized from the patched RTL, and its worst setup path moved
to engine 3's canceller, far from the new logic. Synthesis made a different netlist, and the
path lost 0.335 ns of its estimated margin.

The strict antenna check (``make antenna-strict``) ran on the ECO's GDS of the working
build, byte for byte the one of this run, and found no marker in 31 rules in 21 minutes.

Not checked: the second capture of release 1.2's handshake was not reproduced in any
simulation (verification plan, Release 1.3), and sign-off's own mutant draw cannot see the
13 mutants of the ECO's lines that only the force check catches.
