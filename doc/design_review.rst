Design review
=============

The plan was reviewed twice before its RTL was written, each time by readers who had only
the requirements and the plan. They worked concrete cases through it and reported faults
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
