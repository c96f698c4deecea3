Design review
=============

The plan was reviewed twice before its RTL was written, each time by readers who had only
the requirements and the plan, and each later change of the design's function or
architecture was reviewed on its own before its RTL changed. They worked concrete cases through it and reported faults
that they could show. The table keeps each fault, the change it caused and the test or run
that covers it. Run names are those of the top-level testbench (see the verification plan)
or of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the Cholesky factor kept in the two-port coefficient store, the two
       substitutions alone need 420 reads at one read per port per cycle, and the whole
       paired burst comes to about 6,200 cycles, over the budget at every lane count.
     - high
     - The covariance is loaded once into lane-local row registers while the write-back
       chain writes it. Cholesky is right-looking with forward substitution as a 21st
       column, and pivots and results are broadcast from the owning lane. The solver is
       counted in fixed cycles.
     - cycle-level schedule in the model; ``workload`` prints the measured burst time
       against the specification's goal
   * - 2
     - The traceback gives soft values newest first and the soft port carried no place,
       so a burst would leave egress with its last values first.
     - medium
     - The engine's soft port carries soft_word and the reservation, and the reorder
       buffer writes at base + 29 x user + soft_word.
     - every run compares each egress word with the model in its place
   * - 3
     - A wrong regenerated symbol near full scale drives the residual to about twice full
       scale, which wraps in 12 bits.
     - low
     - The canceller saturates each residual to -2,048 to 2,047. The model does the same.
     - ``saturation``
   * - 4
     - core_rst_n alone in mid-slot leaves the active tables empty and nothing reloads
       them, so later bursts are dropped or equalized against wrong sequences.
     - high
     - After its release the core asks the hclk side for the committed image and holds
       ingress_ready at 0 until it is copied. A sticky bit in hclk records the reset.
     - ``core_reset``
   * - 5
     - With a synchronizer on hresetn, the first transfer after the fabric's reset is
       answered from the slave's reset state and a write is lost.
     - high
     - The slave uses hresetn directly, with recovery and removal timed.
     - ``first_access``
   * - 6
     - hresetn during a pending commit clears the shadow tables while the core copies
       them, and an AHB write after a commit can change an entry under the copy.
     - high
     - The shadow storage is not reset by hresetn, shadow writes get ERROR while a commit
       is pending, and the core samples the request only where it copies.
     - ``hreset``
   * - 7
     - Egress held off for a long time pushes the last carriers of slot N past strobe N+1,
       and they are processed with the next slot's tables.
     - medium
     - Two active banks. Each burst's slot is counted in the ingress stream and a commit
       switches banks only when the stream reaches the commit's slot.
     - ``commit_strobe``
   * - 8
     - An asynchronous assertion of core_rst_n clears ingress_ready and egress_valid at an
       arbitrary point in the cycle, inside the neighbor's setup and hold window.
     - medium
     - Both edges of core_rst_n are synchronized. The handshake outputs clear on a
       core_clk edge, one edge before the logic behind them.
     - ``core_reset`` at several offsets within a cycle, with the neighbor model checking
       changes only at edges
   * - 9
     - With every port registered at its pin, egress_ready dropped at one edge is seen
       one edge late, so a word is lost or sent twice. The AHB response would be loaded
       before the address phase is decoded.
     - high
     - egress_ready and soft_ready also enable the output registers directly. The AHB
       address phase is decoded from the pins. Ingress has a two-entry skid buffer.
     - ``backpressure``, ``ahb_protocol``
   * - 10
     - The SRAMs' supply pins are upright Metal4 bars. In R90 or R270 they lie parallel
       to the Metal5 straps, so their connection depends on where straps fall.
     - medium
     - Every turned macro gets a macro grid of vertical TopMetal1 straps with via stacks
       down to its bars.
     - the flow's unconnected-supply check and the sign-off grid and macro checks

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Software commits table A, then writes half of table B into the shadow copy. A
       core reset alone then reloads the half-written shadow as if it were committed.
     - high
     - The hclk side keeps a committed image apart from the shadow. It changes only when
       a commit completes, and the recovery copy is served from it.
     - ``core_reset`` with uncommitted shadow edits
   * - 12
     - A burst that stops short leaves its engine waiting for samples, and release in
       order then blocks the reorder buffer until a core reset.
     - high
     - ingress_port pads a short burst with zero words to 156 before it takes the next
       burst, and drops surplus words. The padded burst is processed and delivered.
     - ``malformed``
   * - 13
     - Slots inferred from carrier order alone apply a commit to the wrong slot when the
       stream lags by more than a slot, or when a later slot starts above the last
       carrier.
     - medium
     - ingress_tag[6] carries the slot parity. The core counts the stream's slots from it
       and records the strobe's slot with each commit. Two empty slots in a row cannot
       be seen in the stream, which the specification states.
     - ``commit_strobe``
   * - 14
     - An asynchronous reset clears the skid buffer while ingress_ready is still 1 at the
       next edge, so the neighbor counts a transfer that nothing takes.
     - high
     - Same fix as 8: the raw reset is sampled as data, the handshake outputs clear from
       the synchronized reset and the logic one edge later.
     - ``core_reset``
   * - 15
     - hresetn during the core's copy clears commit_pending, the only lock on shadow
       writes, so a write after the reset changes an entry not yet copied.
     - high
     - The core sends a copy-busy level to hclk. After hresetn, shadow writes and new
       commits get ERROR until copy-busy and the acknowledge are both seen low.
     - ``hreset`` against a copy in progress

Review of the covariance-window change
--------------------------------------

The covariance moved from the 48 positions 50 to 97 to the 26 training positions 61 to 86
after the model showed an error floor from the mismatch with the cross-correlation's window
(see *Engine arithmetic*, measured recovery). Before the RTL changed, one reader who had no
part in the change got the requirements and the changed sections of the specification. It
worked the fixed-point formats, the conditioning of the loaded matrix (600 generated bursts
and an adversarial search), the edge-correction identity (200 random bursts, all 136 derived
entries), every read address and the cycle budget. It found the faults below, all in the
text. The RTL already did what the corrected text says, and none needed a change to it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The write-back section said every batch is at least LANES cycles long, but a
       derived batch of level 1 runs 3 steps. At 8 lanes its drain would end at X + 10
       while the next capture came at X + 5.
     - high (text)
     - The RTL holds the next derived batch in DERIVED_WAIT until the chain has drained,
       and the schedule counts at least LANES + 5 cycles a derived batch. The text now
       says so.
     - every bench run compares each soft value with the model; ``workload`` measures
       the schedule's 4,392 cycles
   * - 17
     - The reason given for the lag-correlation form, that the direct form leaves the
       burst over budget, no longer holds over 26 positions (about 4,850 cycles at 7
       lanes).
     - medium (text)
     - The reason is restated with the current figures. The lag form stays, since it is
       about 230 cycles a user shorter.
     - cycle budget in the plan
   * - 18
     - The shifted diagonal was said to lie below 2^13. A stream at 2,047 on positions 61
       to 86 and 0 elsewhere gives 13,299.
     - low (text)
     - The bound is 2^14, as before, with 2^12 to 2^13 typical. Nothing saturates.
     - ``test_shifts_scale_out`` and ``test_too_small_shift_saturates`` in the model
   * - 19
     - The two phase tables at 8 lanes disagreed by one cycle in three rows.
     - low (text)
     - Both tables now come from ``model/schedule.py``.
     - ``test_schedule_within_budget``
   * - 20
     - The text put the window swap in the middle of every derived batch and left open
       which end the base scan stops at, which depends on the parity of ceil(94 / LANES).
     - low (text)
     - The text now describes the RTL's ENDS_HIGH: a derived batch starts with the end
       the window holds and swaps after that end's steps.
     - bench runs at 7 lanes; other lane counts were not run after the change

Review of the area recovery
---------------------------

Release 1.1 took the solver's working matrix out of the lanes' row registers. The solver now
factors in place in the coefficient store, two 16-bit entries to a word, through one
pipeline of two elements on four MAC lanes (see *Solver*). The changed sections of the plan
and of *Solver*, and the cycle-level model of the store's ports, which gives 1,247 cycles a
solve, came first. One reader who had no part in them reviewed them before the RTL was
written and found the six faults below, all in the text. The fixes of findings 21 and 26
also changed the model. Each failing case is worked on the model as it now stands, with
cycles counted from start, and each fix is given as the documents, the model and the RTL now
have it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Column 19 is a single word (word 209), and the back substitution starts with it. Its
       scale is read in cycle 1,069 and written in 1,075. Read at once, in cycle 1,070, the
       word still holds the last pivot and the unscaled right side instead of {h, r} and
       y_19, and the model's weights then differ in all 12 bursts of its test. Step 19
       begins in cycle 1,081, and column 18's word 0 reaches the one capture register in
       1,082, so a step that took the root, its shift and L[k+1][k] in its second cycle
       would use column 18's. The model kept these values and the sums by column, so it
       could not show this.
     - high (text)
     - The back substitution waits until column 19's word is written and reads it in cycle
       1,076 (*Solver*, Factor columns, and the RTL's DRAIN state). The step copies word 0's
       values in its first cycle and reads the sum, which column 18 replaces from cycle
       1,084, in its second (*Solver*, Back substitution). The model now has one capture
       register and one sum register, as the RTL has, and checks in every step that both
       hold the step's own column.
     - ``test_schedule_model_matches_solve`` (weights equal to ``solve()``, no store
       hazard, the check in every step) and ``test_schedule_model_on_any_input``. The
       solver unit bench (``solver`` in ``make unit-benches``) compares the store ports with
       the model's in every cycle and the weights of eight cases.
   * - 22
     - The text had row i's factor in its register three cycles after its scale read, but
       the register loads at the end of cycle 5 and can be read from cycle 6. By the text a
       first update three cycles after the first scale would do. In step 15 the scales are
       read in cycles 1,017 to 1,019, and an update of column 16 issued in cycle 1,020 takes
       its operands in 1,023, a cycle before row 17's new factor is there, so it uses step
       14's. With that gap steps 15 to 18 take six stale factors, and the model's weights
       differ in all 12 bursts of its test.
     - high (text)
     - *Solver*, Factor columns, now says that a factor can be read from cycle 6 of its
       scale and that the first update waits four cycles after the first scale, with no
       cycle to spare in a column of four scale words or fewer (steps 13 to 18). The model
       and the RTL hold that gap at four cycles (FACTOR_GAP).
     - ``test_schedule_model_matches_solve``. The solver unit bench, whose fault case
       ``solver_factor_gap`` (a gap of three) fails it in cycle 1,020 of ``burst_5db`` on a
       store read that the schedule does not have (``make unit-benches-fails``).
   * - 23
     - Column j of the packed matrix takes ceil((21 - j) / 2) words, 11 for column 0 down
       to one for column 19, so the matrix takes 120 words. Step 0 writes them and the back
       substitution reads them back. With 121 words the back substitution reads once more
       after word 0 of column 0. That read changes no weight, so only the store ports show
       it.
     - low (text)
     - *Solver*, Port use, counts 120 packed words written in step 0 and 120 packed reads
       in the back substitution, and the RTL ends the back substitution after column 0.
       The sentence in *Solver*, Working matrix in the store, still gives 121 words and is
       wrong.
     - ``test_schedule_packing`` (120 distinct words, all in 0 to 209). The solver unit
       bench, whose fault case ``solver_back_stop`` fails it in cycle 1,213 of
       ``burst_5db`` on a read after column 0 (``make unit-benches-fails``).
   * - 24
     - The plan expected about 43,000 cells in the 1.1 engine, from the 1.0 count by unit
       with the solver at about 7,000. The seven rows of that count add up to 62,789, not
       to its total of 60,989. From the total the engine comes to about 42,800 cells and
       from the rows to about 44,600, so the margin below the goal of 48,000 was either
       about 5,200 or about 3,400 cells.
     - medium (text)
     - The plan, *Levels*, states that the 1.0 rows add up to 62,789 and that one of them
       was misread, without naming it. It gives the 1.1 count by unit from a synthesis that
       keeps every module, whose rows add up to its total of 48,010.
     - Sign-off's goal of 48,000 cells at synthesis in the engine's configuration, met with
       47,083 in the ``make signoff`` runs of release 1.1 (run record *Area recovery and
       release 1.1*). Nothing checks that a count by unit adds up.
   * - 25
     - Each memory port of the engine is the OR of its users (*Engine arithmetic*, Units),
       so the store's write pins take the estimator's and the solver's write ports
       together, with the weight stream multiplexed in. A solver write port that kept its
       last address and data after a solve would OR them into every estimator write. Its
       last write is word 209 (cycle 1,075), so the weaker user's R[0][0], written at word
       0, would land in word 209.
     - high (text)
     - The write port leaves the solver's own registers in cycle 6 of each micro-op
       (*Solver*, Pipeline and Timing), and they hold zero in every cycle without a write.
       The one exception is the low half that step 0 keeps in the data register for its
       pair, while the solver owns both ports (*Solver*, Port use). *Solver*, Ports,
       requires zeros on both store ports and the lanes while the solver is idle.
     - The solver unit bench compares the write enable and address with the model's in
       every cycle of a solve, where a cycle without a write has address 0, and checks
       zeros on every store and lane output while idle. No fault case in the repository
       exercises either check. Every bench run compares the weaker user's soft values with
       the model.
   * - 26
     - The weights reach the store only through the engine's write port, one a cycle from
       the weight stream (words 210 to 229), and the equalizer reads them in every filter
       cycle from its start (*Equalizer*, Filter blocks). So done must follow the write of
       weight 19, and the equalizer can start only after done. In the model weight 19 is
       written in cycle 1,246 and done rises in 1,247, and the engine passes done on as the
       equalizer's start one cycle later. The burst table counted 1,247 cycles a solve and
       gave 5,656 cycles at 7 lanes, two fewer than the engine takes.
     - low (text)
     - *Solver*, Ports and Weight stream, give done as a pulse in the cycle after the last
       weight. The burst schedule counts 1,248 cycles a solve in the engine, which makes
       5,658 cycles a burst at 7 lanes and 5,362 at 8 (the plan, *Cycle budget*, and
       *Engine arithmetic*, Phase schedule).
     - The solver unit bench checks 20 weights on the stream, 1,247 cycles from start to
       done and the weights in words 210 to 229 after done. The workload measured 5,658
       cycles a burst in the ``make signoff`` runs of release 1.1, and ``make
       mutant-trace`` at e51d9ba gave 5,658 for all 469 bursts of its runs. No test
       compares the model's burst count with the RTL's, and
       ``test_schedule_within_budget`` would pass without the added cycle.

Review of the overflow register
-------------------------------

Release 1.3 adds ENGINE_STATUS at 0x060 and ID version 2 as a functional ECO on the routed
top (the plan, *Release 1.3 ECO*). The interface text came first. One reader who had no part
in it was given the requirements and the changed sections of the interface, and not the RTL,
and found the nine faults below. Eight were in the text. Finding 29 was a hazard of the
snapshot handshake that release 1.2's counters already had, and its fix changed the RTL
patch. The fixes are given as the interface and the patch now have them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - Nothing at the ports can set a flag, since the scheduler only sends words into an
       open job and a core reset clears the scheduler and the engines at one edge. Every
       test written from the ports reads 0x060 as 0, so flags tied to 0, swapped bits or
       the busy levels in place of the flags would pass them all.
     - high
     - The interface says that no traffic sets a flag and that a 1 shows a fault inside
       the block. The verification plan says how a testbench sets one, by forcing the
       engine instance's sample_valid for one cycle while it has no job open.
     - The force check (``make status-rtl`` and ``status-netlist``) sets each engine's
       flag in turn and reads exactly that bit, on the RTL and on the top's netlist.
       ``make status-mutants`` shows 13 mutants that only this check kills.
   * - 28
     - The reset column gave ENGINE_STATUS as 0 under core_rst_n, while the snapshot keeps
       what it took. After a flag is set and a snapshot taken, a read during or just after
       a core reset returns 0x2 by one rule and 0x0 by the other. The counters had the
       same conflict.
     - medium (text)
     - The register map says that for the counters and ENGINE_STATUS the reset column
       gives the core-side value, which the register shows after the next snapshot.
     - The force check reads the held flag during the core reset and in the first hclk
       cycle after it, then 0 after a new snapshot. The engine_status bench run does the
       same with the counters.
   * - 29
     - A core reset one to three cycles after a capture clears the acknowledge. If hclk
       saw it, snapshot_valid rises with the values from before the reset, which the text
       did not allow. By the reader's count the core samples the request again about
       43 ns after the capture while the slave lowers it about 43 ns after, so release
       1.2's handshake could capture a second time with snapshot_valid at 1 and change the
       snapshot under the bus. With the bench's clocks and a four-edge reset no sweep point
       shows that second capture, since the request falls about 7 ns before the core
       samples it, so it rests on a synchronizer that resolves a cycle late.
     - medium
     - The core takes a request and raises its acknowledge only while its tables are
       ready, which after a core reset is over 64 cycles after the slave has lowered an
       answered request. The interface states both outcomes near the reset and that the
       snapshot never changes while snapshot_valid is 1.
     - The force check sweeps the core reset over 41 points after a snapshot request and
       holds every OKAY read of a point to one value and to the rule, and leaves a request
       pending across a reset, which release 1.2's handshake fails (``make
       status-fails``). 12 of the 14 handshake mutants are killed, and two are argued
       and listed. No simulation reproduces the late synchronizer itself.
   * - 30
     - A read of 0x060 or a counter in the data phase of a CONTROL_SNAPSHOT write gets OKAY
       from the address phase's state, and the text gave no value for it.
     - medium (text)
     - The interface gives the outcome: OKAY and 0, because snapshot_valid has fallen
       when hrdata loads, so no moving value reaches hrdata.
     - The force check makes that read after every engine's flag and expects OKAY and 0.
   * - 31
     - The text did not say what a stray word does in the engine, so a test could not
       state the soft words after one.
     - medium (text)
     - The interface says that the engine discards the word and that nothing else in it
       changes, as the burst bank's RTL has it.
     - The burst bank unit bench (``make unit-benches``) checks that the stray word is
       never written. No test compares the egress after a stray word with the model.
   * - 32
     - The text did not say what software does on a 1. It cannot clear a flag, tell a
       second stray word from the first or link it to a burst.
     - medium (text)
     - The interface says that software reports the engine and the system clears the
       flags with core_rst_n, and that two snapshots bound when a flag was set and, by
       BURSTS_ACCEPTED, the bursts given out meanwhile.
     - Text only.
   * - 33
     - "No job open" was defined only in the engine document, so a test from the interface
       could not say whether a word in the cycle of the take sets the flag.
     - low (text)
     - The engine port table defines it: neither in the cycle of a take nor between a
       take and its 156th word.
     - The burst bank unit bench sends a word in the cycle of each take and expects no
       flag. No test sends a 157th word.
   * - 34
     - ID's version field was not defined, so software could only compare the whole word.
     - low (text)
     - The register map gives [31:8] as 0x56414D and [7:0] as the version, and says that
       version 2 and later have ENGINE_STATUS.
     - The engine_status and ahb_protocol bench runs read ID, also in the first cycle
       after each reset.
   * - 35
     - CONTROL_SNAPSHOT and snapshot_valid spoke only of the counters, and the counters'
       port table put the flags among the event inputs that are registered before they
       count.
     - low (text)
     - The register map names ENGINE_STATUS there, and the port table gives the flags as
       levels taken unregistered at the capture edge.
     - Text only.

The reader also weighed a synchronized live view beside the snapshot and a clear by
software, and neither was taken. The flags are sticky, so the next snapshot shows all that a
live view would, and the snapshot ties them to the counters of the same instant. A clear
would need a new input on the hardened engines, and one made only in the top would hide a
second stray word.

Review of the power recovery
----------------------------

Release 1.4 gates the clocks of the engine's idle units (the plan, *Clock gating*). One
reader who had no part in the plan was given the requirements, that section and the RTL that
implements it, worked the phase hand-overs, resets, restarts, scan, the gates' timing at slow
and fast, the sky130 gate and the estimate through it, and planted faults in copies of the
RTL to test what the benches see. Four findings came out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - A gate held open below the sequencer's enable register passed every bench run: the
       equalizer gate's enable pin tied to 1, the solver's clock_enable port tied to 1 in
       the engine, the seven product gates, the chain gate and the tap read gate each tied
       open. The sequencer's assertions see only its own registers, and the units' own
       assertions are qualified by the enable that the fault holds at 1. With the
       equalizer's gate open the engine would still meet its 40 mW goal by the plan's
       figures (39.4 mW), so no check of the release would have failed.
     - medium
     - A monitor beside the bench watches every gated clock net of the four engines and
       fails on an edge in a cycle that its enable's source does not allow, with the unit
       tail held to exactly four cycles, and on an allowed unit cycle without an edge. It
       counts each gate's edges per burst against the plan's table.
     - ``make gated-edges`` on the workload, core_reset and backpressure runs, and
       ``make gated-edges-fails`` with each planted fault.
   * - 37
     - The estimate's tree column added up to 3.8 mW, while the engine row gave 3.5, and the
       sequencer's 20 new flops were left out, so the plan gave 30.3 mW an engine, 140 mW for
       the block at typical and 173 mW at fast.
     - medium (text)
     - The plan now gives 3.8 mW, 0.1 mW for the new flops, 30.1 mW an engine, 140 mW and
       171 mW, and says that the estimate leaves out the engines' idle time.
     - ``make power-units`` on sign-off's power runs gives the measured figures by unit.
   * - 38
     - The bench passed with a tail of two cycles and with none, and the sequencer's
       assertion reads the same parameter as the enables, so the plan's claim that a gate
       closing one cycle early fails the bench was not true of the tail.
     - low
     - The plan names the edge that must pass, the one at which the sequencer leaves the
       phase, and calls the four cycles after it margin. The edge monitor holds the tail to
       a literal four.
     - ``make gated-edges-fails`` with the tail set to two.
   * - 39
     - Hold at fast from job_valid to the enable pin of the burst bank's job gate was 7 ps
       on the first gated layout. The gate is release 1.3's, and the figure met its check.
     - low
     - None for this release.
     - Sign-off's hold check at fast_1p32V_m40C.

The reader found sound the six phase hand-overs (the enable and the start pulse rise on the
same edge, and every done pulse clears at the edge that leaves the phase), the soft output
under back-pressure (done waits for word 0 to be taken), a restart of the estimator for the
weaker user and the canceller's tap load while its gate is closed, a core reset in mid-burst
(every gated register with a reset is reset asynchronously, and the enables are set by
reset), scan shift and capture, the gates' setup and hold at slow and fast (at least 3.2 ns
and 0.29 ns on the first layout), the sky130 gate and the sky130 reference's slack at 85 MHz
(+1.139 ns), and the rest of the estimate.

Review of the slot rules
------------------------

Release 1.5 replaces the slot numbers of *Slots and commits* (interface) with rules that find
where each slot begins in the ingress stream, because the numbers drifted from the strobes
after empty slots and after a core reset and then split slots. Two readers who had no part in
the change got the requirements, the plan and the changed sections of the interface, one after
the other, and worked cases through the text. The rules were changed after each reading. The
text of the second reading already judged bursts at the pins and left the first burst after
core_rst_n out of the two-strobe rule. Findings that the later text or the RTL already met
are marked so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - Slot 6's late burst on carrier 20 after slot 7's first burst on carrier 5 begins a
       slot by its parity and takes the commit of strobe 7.
     - high
     - The neighbor sends every burst of a slot before the next slot's first burst.
     - A rule of the neighbor. The model's runs keep it.
   * - 41
     - With slots judged at the bank choice, a first word taken two cycles before strobe 7
       counts after it, so a later burst of slot 8 meets the two-strobe rule and switches
       inside slot 8.
     - high
     - Each first word is judged at the pins in the first cycle in which it is offered, and
       carries the strobe toggle of its slot to the lookup.
     - ``slots``, ``commit_strobe``
   * - 42
     - The first burst after a core reset can be a late one. Counting two strobes from it
       splits the next slot of the same parity.
     - high
     - That burst never begins a slot cleanly, so the two-strobe rule does not count from
       it.
     - ``slots``
   * - 43
     - A core reset between a commit's acknowledge and its switch reloads the new tables,
       which then serve the late bursts of the slot before.
     - high
     - None in this release. The committed image would have to follow the switch, which
       keeps the shadow locked until the next slot begins. The interface states the case.
     - Not run.
   * - 44
     - After hresetn committed_valid is 0, so a later core reset reloads empty tables.
     - high
     - None. hresetn alone is specified so, and software commits again after it.
     - Not run.
   * - 45
     - A first word held at the pins by our own waits past the next strobe took the commit
       of that strobe for its whole slot.
     - high
     - Judged when first offered. The core learns the current slot's parity from a slot
       that begins after a strobe at which nothing was offered, and a slot of the other
       parity belongs to the strobe before.
     - ``commit_strobe``
   * - 46
     - A late burst waiting for an engine could read the spare bank after the next commit
       rewrote it.
     - high (text)
     - Holds in the RTL, since the lookup is made at the first word, in stream order,
       before the burst waits for an engine. The interface now says so.
     - ``commit_strobe``
   * - 47
     - A recovery cut by hresetn is never asked for again.
     - high (text)
     - Holds in the RTL, since the request follows the synchronized levels. The interface
       gives when it is asked for again and the bound of 77 hclk cycles.
     - Not run in the testbench. A short simulation of the slave and the tables measured
       42 to 73 hclk cycles.
   * - 48
     - The 40 ns commit window ignores step 2's deferrals, two sentences gave different
       times for STATUS.tables_ready after core_rst_n, and a commit still waiting for its
       strobe at a core reset had no stated outcome.
     - low
     - The text was corrected.
     - ``core_pulse_tb`` (unit bench), ``core_reset``

The readers found sound slot starts by parity, by carrier order and by two strobes after a
clean start, a commit waiting through empty slots with a second one behind it, late bursts
during a copy, core resets of 4 to 100 cycles just before a strobe, during a copy and across a
strobe that the core misses, hresetn while a commit waits or is being copied, and the commit
window at the rated clocks.
