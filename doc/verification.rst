Verification plan
=================

The top-level testbench checks vamos_canceller at its ports against a bit-accurate model.
It is written from the specification (*Interface* and the plan) and not from the RTL. The
design stands once, as ``dut``, with its four engines where they are placed, so every run
sends bursts through the real engines, reorder buffer, tables and AHB-Lite slave. The bench
never looks inside ``dut``. Everything it knows comes from the ports and the registers.

How the bench works
-------------------

The Python model comes first. ``model/top.py`` models what the top shows at its ports:
burst framing, padding and drop rules, the two slot numbers, the table banks and the commit
and recovery rules, reservation and egress order. It calls the engine model
(``model/engine.py``) for the soft values of each burst, and ``model/bursts.py`` makes the
bursts. ``model/scenarios.py`` describes every run once, feeds the same events to the model
and writes four vector files per run into ``tests/cases``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``NAME.program.hex``
     - the sequencer's operations: waits, strobes, table loads and commits, resets, AHB
       checks, counter and status checks, egress backpressure settings
   * - ``NAME.ingress.hex``
     - every ingress word with its tag, with marks for slot starts and core resets
   * - ``NAME.egress.hex``
     - every expected egress word in order, split into epochs at each core reset
   * - ``NAME.tables.hex``
     - the table versions that the run writes into the shadow, 64 registers each

The files are regenerated with ``python3 model/scenarios.py`` from the project's root. They
are hex text, under 1 MB in all. The bench loads them before the clocks start, and each
neighbor clears its table inside its load task, so the result does not depend on the order
in which the simulator starts initial blocks.

Every snapshot checks each counter against the model. BURST_CYCLES_MAX cannot be predicted
exactly, so it must read 0 while no engine has had a job since the core reset, and at least
58 once a burst has completed, because an engine is busy while it sends its 58 soft words.

In the bench (``tb/``) one sequencer runs the program, while independent neighbors run
beside it:

* ``ingress_driver`` sends the word stream. It holds each word until it is taken, starts
  slot k only after strobe k, and can leave random gaps.
* ``egress_checker`` applies random or long backpressure and compares every egress word
  exactly with the expected word: all four soft values in their places, carrier, user and
  last bit. A word beyond the expected stream fails, and so does an expected word that
  never leaves.
* ``handshake_monitor`` is the neighbor's view of the handshakes. ingress_ready,
  egress_valid and egress_data may change only at a core_clk edge, and egress_valid and
  egress_data must hold while egress_ready is 0. After a core_rst_n assertion both outputs
  must be 0 from the third edge on. After its release ingress_ready must stay 0 for at
  least 67 edges when a committed image is reloaded, and rise within 200.
* ``ahb_lite_master`` runs transfers back to back and shares the bus with a second slave
  that inserts two wait states. Its monitor checks the shape of every data phase of the
  block: no wait state on a write or IDLE, exactly one on a read, the two-cycle ERROR
  response, hreadyout 1 outside data phases and during hresetn, and hrdata held outside
  the data phase of a read.

A core reset closes an epoch. Words of the old epoch that leave before the reset takes
effect must still match in order, and none may leave after it. Both neighbors then go on
with the next epoch.

Every run starts with both resets asserted. hresetn is released first and an ID read is
taken in its first cycle. core_rst_n is released later, mid-cycle, and a shadow write and
its read-back are taken at the first hclk edge after it.

Running
-------

The bench builds in Verilator 5 with ``--binary --timing`` from the RTL files, the kit's SRAM
and cell models and the five files in ``tb/``. The core_clk period comes from the
``+period_ns`` argument, hclk runs at 14.285 ns with an offset, and inputs change 1 ns after
the clock edge that launches them. A run is chosen with ``+test=NAME`` and, for the random
runs, ``+seed=N``. It prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` after the
first error messages. Each message gives the core_clk cycle and the signal or word that
failed. Each run has its own cycle limit as a watchdog, and a run stops after 20 errors.

Runs
----

The numbers in the last column are those of the design review. The cycle counts are those
of the RTL at seven MAC lanes, whose burst takes 5,658 cycles with the solver in the
coefficient store (4,392 in release 1.0). The workload alone takes 94,364 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 8

   * - Run
     - What it does and checks
     - Cycles
     - Review
   * - ``workload``
     - One slot of all 48 carriers, paired, then the first eight carriers of the next, with
       slot strobes 80,769 cycles apart and no backpressure. Every word of a slot must have
       left egress when the next strobe comes. From the port timing alone the run checks
       the scheduling: the eighth burst is taken before the first has left (eight
       reservations and stores), bursts 0 and 1 share engine 0, so burst 1 leaves at least
       half a burst time after burst 0, bursts 2 to 7 run beside them on engines 1 to 3 and
       leave right after burst 1, and the third word of burst k + 8 is taken only after
       burst k has left. BURST_CYCLES_MAX, read through a snapshot, must lie between burst
       1's time on engine 0 and the longest burst seen at the ports. Prints ``FIGURE
       burst_cycles`` and ``FIGURE mac_lanes`` (from CAPABILITY), and checks every counter.
     - 96,000
     - 1, 2
   * - ``backpressure``
     - Eight bursts under random egress backpressure of 50, 10, 90 and 30% ready, with a
       hold of 2,000 cycles, and random ingress gaps. The ``core_reset``, ``hreset``,
       ``commit_strobe`` and ``malformed`` runs also run with random egress backpressure.
     - 20,000
     - 9
   * - ``core_reset``
     - core_rst_n alone, three times in mid-traffic: in the fourth burst's ingress,
       asserted at 0.1 of a cycle and released at 0.3; in mid-egress with uncommitted edits
       in the shadow, at 0.5 and 0.9; and with a commit pending, at 0.9 and 0.05. No commit
       follows a reset. During the long resets CONTROL_COMMIT and CONTROL_SNAPSHOT must get
       ERROR and STATUS must show the reset. After each release the next slot is compared
       with the model, which reloads the committed image and never the shadow or the
       dropped commit. After the third reset, engine 2 takes its first job since a reset
       cut one, on a burst that begins with 16 silent words, so its detector's first steps
       would show anything left of the cut job. Finally the shadow edits are committed and
       used.
     - 28,000
     - 4, 8, 11, 14
   * - ``first_access``
     - An access in the first cycle after each reset ends. After core_rst_n, the neighbor
       offers the next burst all through the reset and it must be taken only once the
       tables are back, and a shadow write is read back at the first hclk edge. After
       hresetn alone, a shadow write at the first edge must get ERROR and leave the entry
       as it was, a STATUS write and read that follow must be served, and a snapshot
       request after them must be taken. A commit and a burst follow.
     - 14,000
     - 5
   * - ``hreset``
     - hresetn alone four times while traffic runs: in mid-traffic, against a pending
       commit (dropped, the slot keeps the old tables), against the core's copy 8 cycles
       after the strobe (abandoned, the slot keeps the old tables) and after the copy has
       ended (the bank still switches at its slot). Each reset is followed by a sweep of
       shadow writes from the first address phase on. The first must get ERROR, an OKAY is
       never followed by an ERROR, and with no copy to drain the second and later must be
       taken. A read-back shows that each write landed exactly when it got OKAY. Then a
       core reset finds committed_valid cleared and comes up with no pairing, so its
       bursts are dropped and counted, and a new commit brings the tables back.
     - 34,000
     - 6, 15
   * - ``commit_strobe``
     - A commit across strobes under a long egress hold. Slot 1 is held back at ingress
       while strobe 2 takes version 1 and strobe 3 finds the spare bank still waiting, so
       version 2 stays pending. Slots 1 to 3 must use versions 0, 1 and 1 however late they
       are scheduled. Strobe 4 takes version 2 while slot 3's first word is still held at
       the pins behind slot 2, so slot 3 must stay on version 1. Slot 5 is empty, and slot 6
       begins below slot 4's last carrier with the same parity and must use version 3.
     - 33,000
     - 7, 13
   * - ``malformed``
     - Orphan words and bursts before any commit (all unpaired), then a short burst padded
       to 156, a burst with five surplus words, unpaired carriers, carriers 50 and 63,
       continuation words with another carrier, a one-word burst, and a short burst at the
       end of a slot that the next slot's first word closes. Every counter is checked
       through the snapshot. A short burst that is dropped may or may not count as padded.
     - 22,000
     - 12
   * - ``saturation``
     - A burst near full scale in which stream 0 is driven to the opposite rail on data
       symbols of the stronger user. The scenario checks in the model that at least four
       residuals would exceed 12 bits. In the model six residuals reach the rails, and a
       canceller that wrapped instead would change 92 of the weaker user's 116 soft values.
       A faint burst follows (samples within about 20 of zero), whose energies stay
       under 2^14, so neither normalizing shift is taken.
     - 11,000
     - 3
   * - ``ahb_protocol``
     - Reads back to back, IDLE and BUSY between them, a read in a write's data phase,
       transfers behind the second slave's wait states, sizes other than a word,
       misaligned and unmapped addresses, writes to read-only registers, counter reads
       before a snapshot, a second snapshot request while one is pending, unlisted bits,
       and STATUS writes. Then a shadow write right before CONTROL_COMMIT (in the commit),
       writes in the commit's data phase and while it is pending (ERROR), and a burst that
       shows the pairing the commit took.
     - 8,000
     - 9
   * - ``spare_bank``
     - Egress held so that 7 of slot 1's 16 bursts (carriers 9 to 15) are looked up after
       strobe 2 has copied table version 1 into the spare bank. They must still use version
       0, and slot 2 (carriers 14 and 30) uses version 1. Added in release 1.1 for a
       survivor of the top's mutant draw (see Mutants).
     - 35,000
     - 7
   * - ``engine_status``
     - Release 1.3 only, in the bench of eco/engine_status_tb.patch. ENGINE_STATUS before
       any snapshot, after hresetn and while a snapshot is pending (ERROR), after a
       snapshot (0), writes and wrong sizes at 0x060 (ERROR, nothing changes), the eight
       unmapped words one address bit away, a snapshot while all four engines run, core
       resets with the held snapshot read during and right after them, hresetn with
       ENGINE_STATUS or ID in the first address phase, and a core reset with no snapshot
       held.
     - 14,617
     - 28, 30, 34
   * - ``slots``
     - Twice: slot A's first bursts, a core reset of 12 cycles, slot A's last bursts and
       slot B's first bursts after the recovery, a commit taken at slot C's strobe, slot
       B's last bursts after the copy and then slot C. Slot B's strobe comes just before
       the reset in the first case, which leaves the core as a strobe inside the reset
       would, and after the release in the second. Slots A and B must stay on the old
       tables and slot C use the new ones. Then slot P after three empty slots and after 150, each with a commit taken at slot
       Q's strobe, slot P's late bursts after the copy and then slot Q: P on the old tables
       and Q on the new. Last, a slot after one empty slot with the parity of the slot
       before and a first carrier above its last, and a commit taken at its own strobe,
       which must apply to it by the two-strobe rule.
     - 215,000
     - 41, 42

Not covered
-----------

The slot numbers are not run through their wrap at 256, which would take about 128 bursts.
Scan and the shift mode are left to the scan shift simulation, which also catches every clock
gate's test enable tied to 0 (see Release 1.4).

Mutants
-------

The mutants change with the RTL's text, so each draw is read again after an RTL change.

The engine's draw after the freeze first left three survivors. One was a gap in the tests:
the estimator's compare ``energy_length > 14`` stuck at 1 matters only for a burst faint
enough to need no normalizing shift, and every burst was louder. The saturation run now ends
with such a burst, and the mutant fails it on the weaker user's first soft values.

After the covariance change the draws were made again in the whole runs of ``make
signoff`` at commits cef1011 and 98c9b6d, with the same result: the engine's caught 28 of 30
and the top's 29 of 30, and four mutants survived, two in each draw.

Release 1.1 changed the solver's text, so both draws were made again, in the whole runs of
``make signoff`` at commit 6c057e0. The engine's draw caught 26 of its 30 mutants, at the
bar of 26, and 18 of the 20 of its control class. The top's caught all 30 and 16 of its 20
control mutants. Ten mutants survived, six in the engine's draw and four in the top's, and
five of them lie in RTL that release 1.1 did not change, drawn now because the draw changed
with the text. The bench run ``spare_bank`` was then added to sign-off's runs, and in the
run at f98e06e the top's draw caught 17 of its 20 control mutants, the pairing copy among
them, so nine survive. Sign-off draws them against the top's bench alone, so a survivor stays a
survivor there whatever else is done.

A survivor gets a better test where some input shows it at a module's ports. Where no input
can, we prove that the mutant changes no port in any cycle, and where the proof does not
close we give the argument and a simulation that supports it. The table gives the outcome
of each.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 38

   * - Survivor
     - Draw
     - Outcome
     - What was run
   * - The coefficient store's read enable stuck at 1 (``estimator_coefficient_read ||
       canceller_coefficient_read`` in vamos_engine)
     - engine
     - proved to change no port of the engine
     - ``coefficient_read_always`` in ``make mutant-proofs``: 18,014 paired bits equal at
       the engine's ports and inside, 20 signals left free, 101 s
   * - The single-port store's read enable stuck at 1 (``~write_enable`` in store_256x48, in
       burst store 0)
     - engine
     - better test at the store's ports; proved to change no port of the engine
     - ``store_ihp`` in ``make unit-benches`` fails on it (``make unit-benches-fails``);
       ``burst_store_0_read_always`` in ``make mutant-proofs``: 17,790 paired bits equal at
       the engine's ports and inside, 23 signals left free, five groups of invariants and a
       guard proved in both designs, 1,063 s
   * - ``sweep_column != 31`` in the solver's back substitution issue with bit 0 stuck at 0
     - engine
     - better test at the solver's ports
     - ``solver`` in ``make unit-benches`` fails on it at the first read the schedule does not
       have (``solver_back_stop`` in ``make unit-benches-fails``)
   * - The equalizer's sample read enable stuck at 1 (``sample_read_enable``)
     - engine
     - better test at the equalizer's ports; at the engine's ports argued to change nothing,
       not proved
     - ``equalizer`` in ``make unit-benches`` fails on it (``sample_read_always`` in ``make
       unit-benches-fails``); the proof leaves the units' sample registers unproved (674 of
       14,996 paired bits, 434 s)
   * - The load of the solver's row register 20 in the back substitution
       (``step_state == RESULT && step_column == 5'(row)`` stuck at 1 in
       ``g_row[20].load_weight``)
     - engine
     - argued to change no port of the engine, not proved; the solver's weight port differs
       while weight_valid is 0
     - ``solver_row20_load`` at the solver's ports fails (48 of 2,616 paired bits, weight at
       the ports), a listed miss; the solver unit bench on both designs differs in 70 of
       12,636 cycles, all at weight with weight_valid at 0
   * - The estimator's write walker keeps its tap field through a reset (``word_tap`` never
       reset)
     - engine
     - argued to change no port of the estimator, not proved
     - the argument below; the proof leaves ``word_kind`` unproved (3 of 16,124 paired bits,
       97 s), and the four-state check passes it
   * - ``copy_bank`` stuck at 1 in the write enable of carrier 14's pairing entry in bank 1
       (u_tables)
     - top
     - better test at the top's ports
     - the bench run ``spare_bank``, added to sign-off's bench runs, fails on it at carrier
       14's first soft word (``make bench-mutants-fails``), and sign-off's draw at f98e06e
       catches it
   * - ``job_take`` stuck at 0 in the store-free update of engine 3's burst bank
     - top
     - better test at the burst bank's ports; at the top's ports argued to change nothing,
       not proved
     - ``burst_bank`` in ``make unit-benches`` fails on it (``make unit-benches-fails``); the
       argument below, and ``make mutant-trace``: every top output equal to the RTL's at every
       clock edge of 72 runs
   * - The load of row register 14 of engine 0's solver in every cycle of its step
       (``step_state == RESULT`` stuck at 1 in ``g_row[14].load_weight``)
     - top
     - argued to change no port of the engine, not proved
     - the solver unit bench's ports equal to the RTL's in every cycle; ``make
       mutant-trace-survivors`` in engine 0 over 72 runs; a proof at the solver's ports fails
       in the step (105 of 2,639 paired bits, 96 s)
   * - Bit 0 of ``walks_left``'s next value inverted in every cycle, in engine 2's estimator
     - top
     - argued to change no port of the engine, not proved
     - ``make mutant-trace-survivors`` in engine 2 over 72 runs, with engine 2's lane
       configurations equal at every edge; a proof at the engine's ports fails in the step
       (120 of 18,259 paired bits, 145 s)

The proof and trace figures are from runs at commits between 6c057e0 and f98e06e, whose RTL
is that of 6c057e0.

Proofs
~~~~~~

``make mutant-proofs`` runs ``scripts/mutant_proof`` on each case in
``tests/cases/mutants``, which holds the mutation as a patch, the module at whose ports it
is proved and the signals that may differ. The script reads the RTL and a patched copy with
Yosys (read_slang), flattens both and pairs every signal of the same name. Every pair that
the case does not leave free, the module's outputs among them, must be proved equal, and the
script refuses a case that leaves an output free. Each pair is proved from the last six
cycles of both designs with all other pairs taken as equal (equiv_simple), and the first
eight cycles from a start of zeros are unrolled in ABC, where every pair must come out
equal. Since the proof needs every pair, each assumption is itself proved, and the two parts
together are an induction over the cycles under any inputs from a start of zeros, the start
that sign-off's own proofs of mutants take.

The proof sees the design as follows. Each memory is replaced by a model
(``tests/checks/proof_models.sv``) whose read returns a free value that both designs share.
It keeps the hold of the output register between reads and the write-through of a read in a
write cycle, and nothing of the contents, so the result holds for any contents. Each model
also keeps what its ports do, as signals that the proof pairs like any other: for every port
the write enable and, under it, the address, the bit mask and the masked data, then the read
enable and the address of each read that is not a write. Nothing in the design reads these
signals, so the model marks them to be kept. Until release 1.1 synthesis removed them before
the pairing, so the earlier proofs lost the address logic and the whole write path of every
store, and showed equal read data only for equal store contents. A solver that writes the
low half of each word inverted passed such a proof and now fails at the solver's write
register (``make mutant-proofs-fails``). A case with a read enable stuck at 1 leaves that
enable free and keeps the read address paired. The coefficient store's users drive address
0 whenever they do not read, so its extra reads are all of word 0, and burst store 0 reads
in addition only in its write cycles, at the written address. A flop
behind a clock gate becomes an enable flop with the gate's enable, which is what the
latch-based gating cell does for it. An asynchronous reset loads at the clock edge and holds
the register's output at its reset value while asserted. scan_en is held at 0, as sign-off
holds it. A fault that makes the solver's element 1 take the factor two rows down fails the
proof at the solver's operand outputs (``make mutant-proofs-fails``), which CI runs with the
other faulty cases. The two proofs take about 19 minutes in all, one thread each, 18 of
them for burst store 0. The flow's equivalence check compares each memory at its pins, which
a read-enable mutant changes by its nature, so these proofs use the open tools with the
memory model.

The coefficient store then reads on every cycle, and its output changes when nobody reads.
Every user takes the read data only in the cycle its own read returns: the estimator's tap
powers and derived entries, the canceller's taps and the equalizer's weights, which it reads
on every cycle of its filter mode and takes only once a block is running. The estimator's
two tap-power registers load on every cycle and are the only registers left free besides the
read path. The proof confirms this at the engine's ports.

Burst store 0's read enable stuck at 1 needs more than the six-cycle step. The store then
shows each written word until its next read, and only the cycles in which a unit takes its
data matter: the estimator's window shifts, the equalizer's preload and window shifts, the
canceller's sample and the traceback's arrivals, each two cycles after the unit's own read.
A guard (``tests/checks/store_read_guard.sv``) in both proof designs blanks the store's read
data in any cycle where a unit takes them from burst store 0 and the store did not read two
cycles before. Its term is control logic, the same in both designs.

Before the step, ABC's pdr proves in each design alone, from a start of zeros, that the
guard's term is never 1. That rests on 38 control facts that hold over a whole burst, proved
first in four groups. Ingress writes the store in process only while the engine is idle or
finishing, the estimator and the canceller read only in their own phases, and the equalizer
reads and writes the store only while the engine equalizes, with its last block, its forward
pass and every traceback read over before it reports done. Each group leaves free the done
flags of the units it does not concern, and the guard's proof counts only the runs that keep
all 38 facts. A proof that finds a counterexample, or ends undecided after ten minutes, fails
the case.

The parts add up as follows. The facts and the guard's term are proved for every reachable
state of the RTL and of the mutant, with nothing assumed beyond the start of zeros, scan_en
at 0 and the shared read values, since a signal left free stands for any behaviour of it. So
each guarded design runs exactly as its original, and the step and the base, which prove the
two guarded designs equal at every pair, prove the RTL and the mutant equal at the engine's
ports in every cycle. A guard that claims ingress never writes the store in process, even
while the engine waits for it to fill, fails its invariant in cycle 4 (``make
mutant-proofs-fails``, in CI), and burst store 0 that never reads fails the step with the
true guard (``make mutant-proofs-visible-fails``, about 12 minutes, with ``make checks``).

The proofs of the other survivors do not close. The step sees six cycles, while the solver
reads row 14 or 20 and the estimator reads its staged configurations many cycles after they
were loaded, and the tool has no way to state that the two designs then hold the same value.
Where the differing value is blanked by a guard, the guard must hold in each design alone,
which such a relation between the two is not.

Unit benches
~~~~~~~~~~~~

``make unit-benches`` runs six benches of single modules or small groups, written from the
plan, the interface, the engine document, the solver document and the equalizer document,
three seeds each, in a few seconds. None is part
of sign-off's draw, which takes only benches of the level's top.

* ``store_contract_tb`` drives the one-port store wrapper with the kit's macro model, once
  with the IHP wrapper and once with the sky130 one. It writes every address, then makes
  6,000 cycles of random reads, writes and idle cycles, and compares ``read_data`` in every
  cycle after the first read has returned against the plan's rule (*Memories and wrappers*):
  a read's word is in the register two cycles after the read and held until the next read
  returns, whatever is written in between. With the read enable stuck at 1, the IHP macro
  passes each written word through, and the bench fails at the first write after a read.
* ``burst_bank_tb`` gives the burst bank 48 jobs with their 156 sample words, some with the
  first word in the cycle of the take, and finishes each job after a random time, often long
  enough for the other store to fill behind it. It checks the engine document's rule that
  job_ready stays at 0 while a job's samples are still arriving and while no store is free,
  that job_ready rises within three cycles of a free store, every ingress write (store,
  address and word), that stores go to processing in fill order with their own job's
  fields, and that a sample word without a job sets status_overflow. With the mutant, a take
  no longer marks its store taken, and the bench fails on job_ready while no store is free.
* ``solver_tb`` runs the solver with the MAC array and the coefficient store's wrapper on
  the kit's macro model, as the engine joins them. Eight cases from the model
  (``python3 model/solver_cases.py`` writes them into ``tests/cases/solver``) cover bursts at
  5 to 40 dB, correlated channels, a weak antenna, inputs that are not covariances and a zero
  cross-correlation. Each case loads R, p and a tap pattern, starts one solve and compares
  the store's read and write ports in every cycle with the model's schedule, the 20 weights
  with ``solve()``, the 1,247 cycles from start to done, the weights written into words 210
  to 229, and the untouched taps. While idle the solver must drive zeros on the store and the
  lanes. The bench fails on a first update one cycle early (wrong weights) and on a back
  substitution that reads on past column 0 (a read the schedule does not have).
* ``equalizer_tb`` runs two copies of the equalizer, each with its own MAC lanes, on the
  same six jobs, one of them cut short by a reset, with soft_ready held at 1, toggled at
  random or held low for long stretches. One copy reads from stores that hold their output
  between reads, the other from stores whose read data are random except in the second cycle
  after a read, and every output of the two copies must agree in every cycle. The first copy
  is also held to the equalizer document (*Ports* and *Schedule*): each job's word reads
  follow the block schedule, weights are read only from their 20 addresses, each trellis word
  is written once and read only after its write, decisions run from 155 down to 0 and soft
  words from 28 down to 0, held while soft_ready is low, and nothing is read, driven or
  output while the equalizer is idle. With the sample read enable stuck at 1, the bench
  fails on a sample read while idle.
* ``core_pulse_tb`` joins the AHB-Lite slave, the tables and the core reset synchronizer as
  the top does, because the top-level bench cannot place an access at a chosen hclk edge
  after a core reset. After one commit it gives 300 pulses of core_rst_n, each held exactly
  four core_clk cycles. The pulses start 0.02 to 0.98 of a cycle after the first or the
  second core_clk edge that follows an hclk edge, so the release walks across the hclk
  period. In the first or the second address phase after the release comes CONTROL_COMMIT,
  CONTROL_SNAPSHOT or a STATUS read, and the other two follow. Both writes must get ERROR
  and STATUS must show tables_ready and commit_pending at 0. After each recovery STATUS must
  show committed_valid as before, tables_ready and core_reset at 1 and commit_pending at 0.
  With the slave blind to core_rst_n until the core's tables_ready has crossed, as in
  release 1.4 (``core_reset_unseen``), 25 of the 300 pulses answer a write with OKAY.

What is still open:

* The burst bank's mutant at the top's ports. Engine 3 then shows job_ready while both of
  its stores hold a job, which its own port shows and the unit bench catches. At the top only
  the scheduler reads engine 3's job_ready, for the engine chosen at ASSIGN and for
  accept_allowed, which sets ingress_ready while the ingress port waits between bursts. Either
  can differ only while engine 3 holds two jobs, fewer than eight reservations are held and
  none of engines 0 to 2 is seen free. We find that no input leads there.

  Every job in a store holds a reservation, and a finished burst keeps its own until two
  cycles after its last egress word, which is more than 58 cycles after process_finish. A
  lower engine that is not seen free at ASSIGN holds two reservations. It cannot be ending
  the fill of the burst before, whose last word reaches the engine at least 4 cycles ahead of
  the next ASSIGN and whose job_ready is seen 3 cycles after that word. So both of its stores
  were taken 3 cycles earlier, and a job that has finished since still holds its
  reservation. With engine 3's two jobs that makes eight, so the choice at ASSIGN never
  differs, whatever the processing times are.

  accept_allowed looks one cycle ahead and also counts as busy an engine that has just been
  given a job, so a lower engine whose single reservation is that new job could make the
  difference. When engine 3 took its second job, that engine held two reservations, and the
  later of its jobs could start only then or after, while engine 3's first job had already
  started. Every burst takes the same time from its start to process_finish (5,658 cycles in
  release 1.1, 4,392 in 1.0), so engine 3's
  first job finishes before that later job, whose reservation is freed more than 58 cycles
  after its own finish. By then engine 3 holds one job at most.

  This part of the argument needs processing times that differ by less than 58 cycles. It was
  checked by simulation, not proved by a tool. ``make mutant-trace`` applies the mutation to
  renamed copies of burst_bank and vamos_engine that only engine 3 of a copy of the top
  instantiates, runs the bench's nine runs at eight seeds on the RTL and on that copy, and
  compares every top output at both edges of both clocks. The engines' job_ready is traced
  as well, to show where the mutation is excited, and so is each burst's processing time. At
  commit e51d9ba, whose RTL is that of 6c057e0, all 72 runs (44 distinct, since the runs
  without random stalls repeat across seeds) gave equal outputs at 5,801,798 clock edges,
  engine 3's job_ready differed in 32 of them, in the workload for 274 us of its 672 us, and
  all 469 bursts of the distinct runs took 5,658 cycles. In release 1.0, at commit 42c3b2a,
  the same check gave equal outputs at 5,042,454 edges with bursts of 4,392 cycles, and an
  earlier scratch run of 31 further runs of 1.0 with arrivals timed by strobes, egress holds
  and slow ingress also gave equal outputs. That copy was not kept and was not repeated on
  1.1 (run records *Mutant survivors at the level ports* and *Burst bank mutant traced at the
  top's ports*).

* The solver's row registers 20 and 14 (two survivors). Row 20 holds the right side's
  factor during the factorization and never a weight. With the first mutant it loads
  weight_value in every cycle of the back substitution and keeps that value until the raw
  scale of column 0 rewrites it in the next solve. With the second, row 14 loads in every
  cycle of step 14 and holds other values for five cycles before the right one in RESULT.
  The updates read row 20 only after their own column's scale has written it, and in those
  five cycles the only read of row 14 is element 1 of column 13's word 0, whose value comes
  from the store word, so the lanes, the store writes and the weights on the stream stay the
  same. The element multiplexer feeds the weight output register in every cycle, though, so
  the solver's weight port differs while weight_valid is 0, which the engine ignores. A core
  reset inside step 14's five cycles would carry row 14's difference into the next solve,
  where it could show only on that port while weight_valid is 0; that case was not
  simulated. The solver unit bench run on both designs agrees at every port but weight, and
  ``make mutant-trace-survivors`` gave equal top outputs and coefficient-store writes at every
  edge of 72 runs with row 14's mutant in engine 0.
* The estimator's tap field of the write walker without reset. The field is read only while
  the walker is in the tap or cross-correlation kind. A reset leaves the walker idle, an idle
  walker stays idle until the next restart, and a restart loads the whole walker with a tap
  of 0, so a stale tap is replaced before it is read. The four-state check passes it, since
  the field is unknown only until the first job restarts the walker (879 core_clk edges from
  power-up in engine 0) and no control output depends on it then. The proof's step may start
  with both walkers in the tap kind and different taps, which no run reaches, but excluding
  that state takes a fact about both designs together.
* The equalizer's sample read enable stuck at 1 at the engine's ports. The job's burst store
  then reads in every cycle outside the weaker user's pass and the residual store in every
  cycle of it, at the address the units drive, 0 while none reads. Contents and writes are
  unchanged, and each unit takes read data only two cycles after its own read. Closing the
  proof would take burst store 0's guard for both burst stores and the residual store, and
  the proof blanks one signal only.
* ``walks_left`` with bit 0 of its next value inverted, in engine 2. It is read only at a
  batch's configuration load, to decide whether another walk starts. From each scan's start
  the two designs agree in even cycles, and in the workload every engine made 1,064 loads,
  all on even cycles but the last load of each pass's derived scan, where the mutant walks
  the configuration once more for 7 cycles. That walk changes only the walker and its staged
  configurations, and the next pass restarts the walker and stages 7 new configurations
  before its first load. ``make mutant-trace-survivors`` gave equal top outputs and equal
  lane configurations of engine 2 at every edge of 72 runs.

Release 1.3
-----------

Release 1.3's bench reads ID as version 2, keeps 16 unmapped addresses in ``ahb_protocol``
with 0x064 in place of 0x060, and adds the ``engine_status`` run above. Release 1.3 applied it
as a patch to a copy of the sources, and since release 1.4 it is the locked bench in tb/
itself. All 11 runs pass on the RTL and both levels' netlists.

No traffic at the ports sets an engine's flag, because the scheduler sends sample words only
to an open job. So the bench can only see ENGINE_STATUS at 0, and a check of our own sets
the flags. ``scripts/engine_status_check force`` runs the bench's quiet run
``engine_overflow`` with ``tests/checks/engine_overflow_force.sv`` beside it. That module
forces the engine instance's input port ``vamos_canceller_tb.dut.u_engine_N.sample_valid``
high for one core_clk edge while engine N has no job open, a name that the RTL and the
netlists both have, and it fails if any engine is offered a job or ingress offers a word
meanwhile. For each engine in turn it checks from the AHB port that a snapshot reads 0
before the stray word and exactly 1 << N after it, that writes of 0 and of all ones get
ERROR and clear nothing, that the flag stays through a second snapshot and an hresetn,
that a read in the data phase of a snapshot request gets OKAY and 0, and that through a
core reset and in the first hclk cycle after it the held snapshot reads 1 << N and the next
snapshot 0. It also sets a flag one edge before the capture edge (in that snapshot) and at
the capture edge (only in the next), leaves a request pending across a core reset (answered
with the values since the reset, not sooner than the 64-cycle copy), and sweeps the core
reset's fall over 0 to 40 core_clk edges after a snapshot request, with every OKAY read of a
point equal and following the rule of *Where requests meet* (on the RTL, points 0 and 1 read
the values since the reset, 2 to 6 fall in the window that may go either way, and 7 to 40
read the values from before it). It runs on the RTL (``make status-rtl``, 8 s) and on the
top's routed netlist with the engine's (``make status-netlist``, 43 s).

``make status-mutants`` applies each of 67 mutations of the lines that release 1.3's patch added
(tests/cases/engine_status_mutants) and runs the ``engine_status`` and ``ahb_protocol``
runs and the force check on each. 64 are caught. 13 of them are caught only by the force
check, so a draw of sign-off's that picks one of them leaves a survivor there. Three are
listed with reasons, argued and not proved: the address compare without bit 3, whose alias
is BURSTS_ACCEPTED with the same ERROR rules, the acknowledge without its hold term, and the
capture without the tables_ready term, which adds captures only while snapshot_valid is 0
after a core reset. No sweep point reached the second capture of release 1.2's handshake
either, which needs a synchronizer that resolves a cycle late.

Not covered in release 1.3: two engines flagged at once, an hresetn that cuts a read of
0x060, a 157th sample word into an open job, and the egress after a stray word compared with
the model.

Release 1.4
-----------

Release 1.4 gates the clocks of the engine's idle units (plan, *Clock gating*). A gate that
opens late or closes before its unit's last edge breaks the function, and the bench fails
with it: each unit's enable tied to 0 fails every run of the locked bench, and the
equalizer's gate held closed fails its unit bench on the first job (``equalizer_gate_closed``
in ``make unit-benches-fails``). A gate that stays open changes no port, so the bench cannot
see it, and three kinds of check do.

- The phase sequencer asserts on the free clock that each of its four enable registers
  follows the state, with the tail of four cycles and the reset rule of the plan. The
  solver, estimator and canceller assert that their release 1.3 gates are closed while their
  own is, and the MAC array and the canceller that a gated register holds after a cycle in
  which its gate's enable was 0. These assertions run in every bench run on the RTL.
- ``make gated-edges`` runs a monitor beside the bench (tests/checks/gated_clock_edges.sv)
  on the workload, core_reset and backpressure runs. It watches the 80 gated clocks of the
  four engines and fails on an edge in a cycle that the gate's source does not allow (the
  sequencer's state in that cycle or the four before it, reset, the lanes' load enables,
  capture or shift, the tap load), and on an allowed cycle of a unit gate without an edge.
  On the workload it counts every gate's edges in each of the 56 bursts, and every burst
  gives the plan's table exactly (equalizer 1,412, solver 2,504, estimator 1,604, canceller
  166, tap read-back 190, chain 608, lanes 2,192 to 4,134). ``make gated-edges-fails``
  plants each gate held open that nothing else sees, a tail of two cycles, a gate held
  closed, a wrong table and runs without bursts, and each fails with its own message.
- ``make clock-gate-mutants`` applies each of 94 mutations of the lines that release 1.4
  added (tests/cases/clock_gate_mutants: every enable register, history and tail, each
  gate's enable and test enable, the engine's connections, the tap read terms, the lanes'
  enables) and runs the workload, core_reset and backpressure runs with the monitor beside
  them. 84 are caught there, 20 of them by the bench alone. A test enable tied to 0 matters
  only with scan_en at 1, which no bench run sets, so those eight mutants also run the scan
  shift simulation of the placed engine, as below. 92 of the 94 are caught, and two terms of
  the tap read enable that are redundant are listed, argued and not proved. ``make
  clock-gate-mutants-fails`` shows that the chain gate held open survives without the
  monitor, that a listed survivor that a bench run or the shift run kills fails the check,
  and that test enable mutants with cells that match no gate, a count that the netlist
  does not have or another gate's cell stop it before any run.

Each test enable mutant names its gate cells in the placed engine netlist, and the check
ties their SCE pins to 1'b0 in a copy. Synthesis keeps each clock_gate wrapper's cell as
u_NAME.u_cell with SCE on the wrapper's test_enable net, so the copy is the netlist of the
mutated line. The check traces every SCE pin back to scan_en through the buffers and
inverter pairs of its tree before it ties it, and stops if the count of matched cells
differs from the list (7 for the product and accumulator gates, which sit in the lane
loop, and 1 for the others). The copy runs twice. The first run is scan-shift-engine's own,
from unknown registers. The second starts from a random register state (seed 1), shifts
the fill through every chain before the pattern, and fills chain 0 with ones. A mutant is
caught when either run fails, and a failing chain that holds no register behind the tied
cells stops the check.

.. list-table:: Test enable mutants in the shift simulation
   :header-rows: 1

   * - mutant
     - cells
     - gated registers
     - on chains
     - first run, bits wrong of 31
     - second run, bits wrong of 31
   * - estimator_gate_test_closed
     - 1
     - 697
     - 0, 1, 2
     - 31 on 0, 1 and 2
     - 9, 22 and 9 on 0, 1 and 2
   * - solver_gate_test_closed
     - 1
     - 827
     - 1, 2
     - 31 on 2 (chain 1 passes)
     - 22 and 22 on 1 and 2
   * - equalizer_gate_test_closed
     - 1
     - 1,789
     - 0, 1, 2, 3
     - 31 on every chain
     - 22, 9, 9 and 9 on 0 to 3
   * - canceller_gate_test_closed
     - 1
     - 333
     - 0, 3
     - 31 on 0 and 3
     - 22 and 22 on 0 and 3
   * - tap_read_gate_test_closed
     - 1
     - 17
     - 2
     - none, every chain passes
     - 9 on 2
   * - product_gate_test_closed
     - 7
     - 168
     - 0, 1, 2
     - 31 on 0, 1 and 2
     - 9, 22 and 9 on 0, 1 and 2
   * - accumulator_gate_test_closed
     - 7
     - 224
     - 0, 1, 2
     - 31 on 0, 1 and 2
     - 9, 22 and 9 on 0, 1 and 2
   * - chain_gate_test_closed
     - 1
     - 224
     - 0, 1
     - 31 on 0 and 1
     - 9 and 9 on 0 and 1

In the first run a failing chain gets every pattern bit wrong. Printed for the estimator's
gate, those bits read unknown, because the registers behind the closed gate keep their
unknown start. The second run fails on defined values, so no mutant is caught on unknowns
alone. The tap read gate is caught by the second run only. Its enable ORs the
canceller's unit enable, and that register is set in reset, so the netlist holds its
inverse and a chain of zeros reads as an open unit. In the first run the tap read gate is
therefore open whenever its pattern passes. Chain 0 holds that register, and with chain 0
filled with ones the gate follows its own terms, which are registers of chain 2, and it
drops pattern bits. The first run's chain 1 also passes for the solver's gate, which was
not traced further.

The units' assertions count only once their own gated clock has seen reset low. Sign-off's
gate simulation of the top, which runs the engines from their RTL, once started with the
engine's reset low from time 0 and the estimator's enable at 0, so the gated registers took
no reset in simulation and release 1.3's drain check fired on their undefined state. Armed
from the unit's clock, the checks wait for the state that they judge to be defined.

The monitor and the assertions run on the RTL only. Sign-off mutates the RTL as it reads it,
without assertions, and runs its own bench, so a gate held open is a survivor in its draws.
In the top's draw of release 1.4, survivors 4 (the solver enable's history fed with the
inverse of its state compare, in engine 1) and 17 (the test enable of a product gate
inverted) are of that kind, and the draw still catches 28 of 30.

The mutant proofs see the gates too. A gated register of the traceback or the canceller can
hold for longer than the proof's step of six cycles, so the proofs of the store read enables
failed inside the equalizer after the gating. A case may now hold a unit's gate open while
its work is in flight, and a group of invariants proves in each design alone, from zeros,
that the sequencer has that gate open then, so the held designs run as the originals. With
it both proofs close again, ``coefficient_read_always`` with 18,927 paired bits in 187 s
and ``burst_store_0_read_always`` with 18,502 bits and seven groups of invariants in
1,390 s.

Sign-off's draws changed with the RTL's text. The top's caught 28 of 30 and 18 of its 20
control mutants. The engine's control draw caught all 20, and its main draw 25 of 30, one
short of the bar of 26, which signoff/pending lists. Survivors 3, 6, 12 and 27 are release
1.3's and stand in the table above (the solver's row 20 load, the coefficient store's and a
burst store's read enables, and the back substitution's stop). Survivor 28 is new: bit 0 of
``u_estimator.delay_mode`` inverted after its first stage. It turns each plain step into an
entering step, which selects the same operand, and swaps the two steps of each leaving
product, the inverted observation and the correction of 1, which the lane adds into one sum,
so the covariance entries are the same. ``estimator_mode_swap`` in ``make
mutant-trace-survivors`` gives every top output equal to the RTL's at every edge of 72 runs,
and no proof was made. Sign-off's own proof of each survivor stops at its limit of 20 s of
CPU, so none is replaced, although two of them change only a memory's pins and reads that no
output uses, the kind that its rules set aside.

Release 1.5 changed the slave, the tables, the scheduler and the ingress port, and with them
the top's draw. In the ``make signoff`` run of release 1.5 the top caught 27 of 30 and 18 of
its 20 control mutants, and the engine's draw, whose RTL did not change, again 25 of 30 with
the same survivors. The top's survivors 4 and 17 are those above, and survivor 20 is new:
``u_core_reset_sync.stage_1`` never reset. The bus side's core-running flag then rises one
hclk edge earlier after core_rst_n, and nothing else changes. The flag only gates
core_ready_now together with the hold that waits for the synchronized tables_ready to fall,
and while that hold is set, or tables_ready is 0, core_ready_now is 0 with either flag, so no
port can show the mutant. What it removes is the second stage's guard against a release
near an hclk edge, which no simulation models. It is argued, not proved.

Schedule monitors
-----------------

Sign-off's survivors 6 and 12 of the engine's draw change only when and how often a memory
is read, and its survivors 4 and 17 of the top's draw hold a gate open. A bench that sees
every memory access and every gated edge catches all four, but sign-off's bench may not
reach inside the design: with the monitors below bound into it, its design check
``bench/inside`` failed on each of the four ``bind`` statements. The monitors therefore stand
beside the bench, in the project's own runs, and sign-off's draw of the engine is unchanged.
Run again at this tree with the same seed, it caught 25 of 30 once more, with the same
survivors 3, 6, 12, 27 and 28, and signoff/pending keeps the row with this reason.

The monitors are bound by module name, so they stand wherever the RTL, a netlist or a
mutant keeps the macros and the gate cells (tests/checks/monitor_bindings.sv). One monitor
sits on each memory macro and one on each sg13g2_slgcp_1, and each finds its engine and
its memory or gate from its own instance path. The engine's monitor, bound to vamos_engine,
opens a burst when status_busy rises and closes it eight cycles after it falls. It fails at
once on a read of any memory, or a write of the residual or coefficient store, outside every
burst, on a read of a single-port store in a write cycle, on a read of a two-port store's
write port, on a gated edge outside every burst or the five cycles after reset, and on an
unknown enable. At each burst's close it compares the counts with the access table (plan,
*Memory accesses*, tests/cases/memory_access/schedule.txt) and, when soft_ready stayed high,
the edges with the edge table of *Clock gating*. A missing table, macro or gate fails the
run. The monitors judge the 20 gates of each engine that release 1.4 added, and not the
older gates of the solver's rows, the burst bank and the tables.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Run
     - Target
     - Result
   * - RTL, the 11 runs of sign-off's bench
     - ``make schedule-monitors`` (CI)
     - every run passes; 138 bursts judged, each with the tables' counts
   * - the engine's synthesized netlist, 11 runs
     - ``make schedule-monitors-netlist``
     - every run passes, with the same bursts
   * - the engine's final netlist, 11 runs, and again from a random start
     - ``make schedule-monitors-netlist``
     - every run passes, with the same bursts
   * - engine survivor 6, the coefficient store's read enable stuck at 1
     - ``make schedule-monitors-fails``
     - fails: ``coefficient_store: read outside every burst``
   * - engine survivor 12, burst store 0's read enable stuck at 1
     - ``make schedule-monitors-fails``
     - fails: ``u_burst_store_0.u_macro ... read in a write cycle``
   * - the equalizer's gate held open
     - ``make schedule-monitors-fails``
     - fails: ``equalizer: gated edge outside every burst``
   * - top survivor 4, the solver enable's history fed with the inverse of its compare
     - ``make schedule-monitors-fails``
     - fails: ``solver: gated edge outside every burst``
   * - top survivor 17, a product gate's test enable inverted
     - ``make schedule-monitors-fails``
     - fails: ``product_0: gated edge outside every burst``
   * - a run outside the project's root
     - ``make schedule-monitors-fails``
     - fails: ``no access table``

The netlist runs used the engine's synthesized and final netlists of the clean ``make
signoff`` build at 8f70cac, and again those of the ``make signoff`` run at cef735a, with the
kit's cell models, in which the gate cells stand as instances. Both passed all 33 runs. Sign-off's own gate simulation writes kit cells as logic, so the gate monitor
would find no cell there. The fault cases use the first_access run, since each fault shows
in the first cycles after reset. Survivors 3, 27 and 28 of the engine's draw were not run
with the monitors; they stand in the table above and in *Release 1.4*. The engine's mutant
row stays open, since no run that sign-off makes can see a change that lies only in a
macro's pins.

Checks seen to fail
-------------------

Each kind of check was seen to fail once on a bad input. With a wrapper around the top that
corrupts one port behaviour at a time, ``core_reset`` failed on ingress_ready cleared at
once by core_rst_n (a change between edges), on one soft value off by one, on a read
answered with no wait state and on one lost egress word, and ``backpressure`` failed on
egress_data that moved while egress_ready was 0. With vectors written from a model that
counts one slot where the specification counts two, or that switches banks at the strobe
instead of at the stream's slot, ``commit_strobe`` failed on the first burst that took the
wrong tables. The unit benches failed on the mutants that the top's bench misses, as above,
and the solver's on a first update one cycle early. ``spare_bank`` failed on the pairing
copy into both banks (``make bench-mutants-fails``). The mutant proof failed on a solver
element that takes the factor two rows down, on a solver that writes half of each word
inverted, on a guard whose ingress fact leaves out the idle engine and on burst store 0 that
never reads. The model's schedule check failed on a read three cycles after the last read
of the same word (``test_schedule_hazard_seen``), and the power corners on a missing
activity file (``make power-corners-fails``). Since release 1.2 the flat check also failed
on a flat setup of 4.387 ns against a goal of 5 ns (``make flat-timing-fails``), the summary
of sign-off's corner power on a damaged, an incomplete, a failed and a missing report
(``make signoff-power-fails``), and the view comparison and the endpoint tables on a damaged
Liberty table and an unparsed slack (``make kit-views-fails worst-endpoints-fails``). The trace comparison
failed on the burst bank's mutant placed in engine 0, which the scheduler prefers, at the
first ingress_ready that differs in the workload (``make mutant-trace-fails``). With the sign-off
mutants, the snapshot runs ``first_access``, ``hreset``, ``saturation`` and ``ahb_protocol``
read BURST_CYCLES_MAX as 0 when engine 0's busy runs were left out of it, and ``core_reset``
failed on the first soft values of engine 2's silent burst when its equalizer's first
capture after the reset took a block that was not valid. In release 1.3 the force check failed
on the flags of engines 1 and 2 swapped, on release 1.2 (ERROR at 0x060, and since release
1.4, with the locked bench, its ID) and on release 1.2's handshake (a pending request
answered before the tables were back), and the mutant check failed on a run that never
reads ENGINE_STATUS and on a listed survivor that is caught (``make status-fails
status-mutants-fails``). In release 1.4 the power tables failed on damaged instance
tables, the memory count and the edge monitor on runs without bursts, the edge monitor on
every gate held open or closed and on a short tail, the stage power on another level's
activity, and the group report on a late group and a late enable (``make power-units-fails
memory-access-fails gated-edges-fails stage-power-fails clock-groups-fails
clock-gate-mutants-fails``). The test enable mutants' check failed on cells that match no gate,
on a count of lanes that the netlist does not have and on a cell of another gate, and on a survivor listed for a mutant that the shift
run kills (``make clock-gate-mutants-fails``).
