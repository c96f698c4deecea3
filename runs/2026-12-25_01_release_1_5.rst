Release 1.5: slot rules at the ingress pins, and the bus side in a core reset
=============================================================================

Release 1.4 (cef735a) had three faults of its RTL, all seen at the top's ports with core_clk
at 140 MHz and hclk at 70 MHz. This record gives their causes, the mends, the tests that
fail on release 1.4 and pass now, what the two readings of the new slot rules found, and the
whole ``make signoff`` run that rebuilt both levels. The engine's RTL did not change.

A commit taken and dropped after a short core reset
---------------------------------------------------

The slave refused core-side requests only through core_ready_now, built from the core's
tables_ready as synchronized into hclk. tables_ready falls when the synchronized reset
reaches the tables, at the third core_clk edge of the reset, and hclk sees it one to two
cycles later, about 29 to 50 ns after core_rst_n falls. A pulse of the minimum four cycles
ends at 28.6 ns, so a CONTROL_COMMIT in the first address phase after the release got OKAY,
set commit_pending and was dropped a few cycles later without a copy. CONTROL_SNAPSHOT and
STATUS.tables_ready had the same cause.

core_rst_n now clears a two-stage flag on hclk (``u_core_reset_sync``) at once. Its stages
take the release, and a second flag then holds it until the synchronized tables_ready has
fallen. It gates core_ready_now, which decides all three. The raw reset's crossing entry
lists the new chain, and sign-off's crossing check passes. In the functional SDC the
existing one-period bound from core_rst_n covers the new wires. In shift mode the path from
the tester's 16 ns budget on core_clk to the flag's reset pins on hclk missed the crossings'
bound:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -12.008 ns (at least 0), core_rst_n to u_ahb_slave.u_core_reset_sync.stage_1$_DFF_PN0_/RESET_B

A bound of 40 ns broke the limit on set_max_delay (at most 7.142), and a false path left the
crossing without a bound, which sign-off's constrained check fails. Shift mode now holds
core_rst_n at 1 by case analysis, since the tester keeps it inactive, and its paths through
the scan_en bypass are no longer timed in shift (constraint table, shift: core_rst_n).

Repair at global route then removed the buffer between core_rst_n and the flag's reset pins
to speed up the functional path, and sign-off's electrical check failed
(``port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n``). With the
slot logic at the pins the same happened to ingress_valid and ingress_tag[5]. The port nets
are now set dont_touch right after buffer_ports.

Slots split after a core reset or after empty slots
---------------------------------------------------

The core numbered each burst's slot from its parity and carrier order (+1 at a parity
change, +2 at a carrier that was not above the last) and compared that number with a strobe
count, both modulo 256. Empty slots were lost for good, so every later commit came late, and
past 127 slots a commit switched banks inside a slot. After a core reset the first burst took
the strobe count, so when it was a late burst of the slot before, the next slot was numbered
as the target of the next commit and was split.

The core no longer numbers slots. The ingress port judges each first word in the first cycle
in which it is offered: it begins a slot at the first burst after a reset, at a parity
change, at a carrier that is not above the last one, or two strobes after a slot that began
cleanly with no engine wait since. The word carries the strobe toggle of its slot to the
lookup, and only a burst that begins a slot of the commit's strobe or later switches banks,
so the bank never changes inside a slot. The interface states the neighbor's four rules,
the inputs that the rules cannot resolve, and the core reset as the one case in which a slot
can see two versions.

The first text judged bursts at the bank choice and counted the two strobes from any start.
Its first reading found seven faults (findings 40 to 48 in the design review). Judging at
the pins, leaving the first burst after a reset out of the two-strobe rule and the neighbor's
rule on slot order came from it. A second reading found that our own waits could still push
a slot's first burst past the next strobe. The port now judges at the first offer, and
learns the current slot's parity from a slot that begins after a strobe at which nothing was
offered, so such a slot still belongs to the strobe before. The bench's ``commit_strobe``
run, whose slot 3 waits behind slot 2 past strobe 4, failed on the version between the two
readings and passes now.

A rule that the first strobe after a core reset takes a commit only after a first word was
tried, and taken out: the testbench and its vectors are locked, and their bring-up commits at
the first strobe after power-up. The case it guarded, a late burst of the slot that the reset
cut arriving after a commit that the first strobe took, is now stated among the core reset
outcomes.

Tests
-----

The locked testbench could not take new operations, so the new cases use only its existing
ones. The first version of these tests changed the bench and regenerated its vectors, and
sign-off's lock check failed (``21 of 51 locked files are missing or changed``). The model
with the new rules now writes every locked vector byte for byte.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.4 RTL (889852d)
     - This release
   * - ``slots``, the bench's twelfth run: a 12-cycle core reset between slot A's bursts
       (slot B's strobe before the reset and after the release), then slot A's late bursts,
       slot B, a commit at slot C's strobe and slot B's late bursts; slot P after 3 and 150
       empty slots with the commit at slot Q's strobe; a slot that begins only by the
       two-strobe rule
     - fails: ``egress word 0 of burst 15: egress_data 0a0495c8 ..., expected 0a8556a1``,
       slot B's carrier 10 on the new bank. Each empty-slot case also failed alone in a
       scratch run.
     - passes, 214,623 core cycles
   * - ``core_pulse_tb`` (unit bench of the slave, the tables and the reset synchronizer):
       300 pulses of exactly four core_clk cycles across the hclk phase, with COMMIT,
       SNAPSHOT or a STATUS read in the first or second address phase
     - the slave as in release 1.4 (``core_reset_unseen``): 25 of 300 pulses answer a
       write with OKAY
     - passes
   * - The other 11 bench runs, locked
     - pass
     - pass

A scratch copy of the bench with a pulse operation (not kept, since the bench is locked)
failed 144 of its 300 pulses at 889852d: every COMMIT and SNAPSHOT in the first address phase
after the release got OKAY. The force check of the status register had a case that wrote a
snapshot request after core_rst_n fell and expected it to stay pending. It now expects
ERROR, and release 1.2's snapshot handshake still fails the check on the next case.

Results
-------

From ``make signoff`` at 24b0cf3 from a clean checkout with an empty build folder
(``SIGNOFF_RECORD=--record``, runs/verdicts.txt and runs/signoff.csv renewed), against release
1.4's run at cef735a. The engine was rebuilt from the same RTL and scripts and gave the same
figures.

.. list-table::
   :header-rows: 1

   * -
     - cef735a
     - 24b0cf3
   * - engine setup at slow, hold at fast
     - +0.206, +0.118 ns
     - +0.206, +0.118 ns
   * - top setup at slow, hold at fast
     - +0.815, +0.111 ns
     - +0.859, +0.119 ns
   * - flat setup at slow, hold at fast
     - +0.205, +0.103 ns
     - +0.205, +0.115 ns
   * - top cells synthesized, cell and macro area
     - 15,936, 8,275,442 um2
     - 15,930, 8,275,748 um2
   * - top global route markers at the adjusted capacity (overflow 0)
     - 121
     - 541
   * - block power at slow, typical, fast
     - 109.69, 132.60, 163.70 mW
     - 109.24, 132.04, 163.02 mW
   * - top IR drop, stacked drop at typical (VDD, VSS)
     - 0.098%, 0.107%, 0.099%
     - 0.113%, 0.106%, 0.099%
   * - top mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - engine mutants, all and control
     - 25 of 30, 20 of 20
     - 25 of 30, 20 of 20
   * - sky130 reference setup, removal
     - +1.139, +0.096 ns
     - +1.123, +0.107 ns

The top passes every sign-off check but levels, which waits on the engine, and the engine
every check but its main mutant draw, the row that signoff/pending lists as a limit of the
command (``signoff run signoff/vamos_engine.toml --only mutants`` was also run again at
889852d with the same result). The top's draw has a new survivor, 20 (the core-running flag's
first stage never reset), argued in the verification plan to change no port. The top's
global route left more markers at the adjusted capacity than release 1.4 (541 against 121)
with no overflow and a clean detailed route; their cause was not traced. A CI trial at
24b0cf3 passed 17 of 17 steps; the one at 7d589df failed status-rtl and checks-fail-cases on
the force check's old expectation, which 24b0cf3 corrected.

The run's 32 steps gave 30 passes and the two whole sign-off runs OPEN (runs/verdicts.txt).
The schedule monitors' netlist runs take the bench's first 11 runs, not ``slots``.

Not resolved or not checked
---------------------------

* Slot B's strobe inside the core reset, the first input of the fault, cannot be made by the
  locked bench, whose reset task blocks the strobe. A strobe just before the reset leaves
  the core in the same state, since the reset clears everything the rules keep, and the
  ``slots`` run uses that.
* The model cannot see bursts that wait for an engine, so no run checks the two-strobe rule
  where one does. No run checks the parity that the port learns after an idle strobe with a
  slot pushed past the next strobe right after a core reset, which is listed as unresolved.
* Findings 43 and 44 of the review stand: a core reset between a commit's acknowledge and its
  switch reloads the new tables for the late bursts of the slot before, and after hresetn a
  core reset reloads empty tables.
* The flag that core_rst_n clears feeds the slave's address decode, which is registered on
  hclk. A fall of core_rst_n within a register's setup window of an hclk edge can upset that
  edge's response registers, as any asynchronous assertion can. Sign-off's crossing check
  passes the structure, and no simulation models the metastability.
* In shift mode core_rst_n is held by case analysis, so its paths to the core's reset pins
  through the scan_en bypass are not timed there.
