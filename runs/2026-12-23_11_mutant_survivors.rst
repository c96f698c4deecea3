Mutant survivors at the level ports
===================================

Two of the four survivors of sign-off's mutant draws were caught only by unit benches at
their own module's ports and not shown either way at their level's ports: burst store 0's
read enable stuck at 1 in the engine's draw, and ``job_take`` stuck at 0 in the store-free
update of engine 3's burst bank in the top's draw. These runs settle the first by a proof
and give the second a precise argument, checked by simulation. No RTL, constraint, flow or
sign-off file changed, so the draws and their counts (28 of 30 and 29 of 30) stand.

Burst store 0 at the engine's ports
-----------------------------------

The proof as it stood (six-cycle step with every pair, base of eight cycles from zeros) ran
for 9 minutes at commit 04e0280 and left 674 of 37,520 paired bits unproved, none of them an
output:

.. code-block:: text

   FAIL mutant_proof burst_store_0_read_always: 674 of 37520 paired bits not proved equal;
   at the ports: none; inside: u_canceller.residual_data__ff, u_equalizer.preload,
   u_equalizer.u_traceback.decision_bit__ff, u_equalizer.u_traceback.fifo,
   u_equalizer.u_traceback.state__ff, u_equalizer.window, u_estimator.observation,
   u_estimator.window

Each of these registers takes store data in some state of the step that no run reaches, for
example with ingress writing the store in process or with a unit's return flag set without
its read. The fix is a guard in both proof designs that blanks burst store 0's read data
whenever a unit takes them without a read two cycles before, and pdr proofs, in each design
alone, of 38 control facts and of the guard's term never being 1. The verification plan
(Mutants, Proofs) gives the facts and why the parts add up to equivalence at the ports.

Run at commit 81a162a, the four cases of ``make mutant-proofs`` in two processes, one
thread each, 26 minutes in all:

.. code-block:: text

   PASS mutant_proof coefficient_read_always: 38070 paired bits equal at vamos_engine's ports and inside, 14 signals left free, step over 6 cycles, first 8 cycles from zeros, 237 s
   PASS mutant_proof burst_store_0_read_always: 37719 paired bits equal at vamos_engine's ports and inside, 21 signals left free, 5 groups of invariants proved in both designs, step over 6 cycles, first 8 cycles from zeros, 1563 s
   PASS mutant_proof lane2_slot0_plus3: 25579 paired bits equal at solver's ports and inside, 1 signals left free, step over 6 cycles, first 8 cycles from zeros, 121 s
   PASS mutant_proof lane2_slot2_plus3: 25071 paired bits equal at solver's ports and inside, 19 signals left free, step over 6 cycles, first 8 cycles from zeros, 139 s

The invariant proofs took under 11 s each. The faulty cases failed as they must, the first
two in 3 minutes (``make mutant-proofs-fails``, in CI) and the third in 11
(``make mutant-proofs-visible-fails``):

.. code-block:: text

   FAIL mutant_proof lane2_read_next: 117 of 25071 paired bits not proved equal; at the ports: operand_a; ...
   FAIL mutant_proof burst_store_0_ingress_never: invariant ingress of the RTL fails in cycle 4 from zeros
   FAIL mutant_proof burst_store_0_read_never: 674 of 37719 paired bits not proved equal; at the ports: none; ...

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - Burst store 0's read enable stuck at 1
     - caught at the store wrapper's ports, engine's ports not shown
     - proved to change no port of the engine, 37,719 pairs
   * - ``make mutant-proofs``
     - 3 cases, about 6 minutes
     - 4 cases, about 34 minutes in one process

Engine 3's burst bank at the top's ports
----------------------------------------

Sign-off's mutated netlist of the top removes only ``free_next[fill_store] = 1'b0`` in
engine 3, so its store_free stays 2'b11 and its job_ready rises whenever it is not filling,
also with both stores holding a job. The top reads it only in the scheduler, for the choice
at ASSIGN and for accept_allowed, which gates ingress_ready between bursts.

We measured the latencies on the correct RTL with probes added to a copy of the bench, over
37 runs without core resets and 760 bursts:

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
   * - issue to job take, then to the last word at the engine (ingress at 100%)
     - 2, then 159
   * - last word to job_ready, and to ready_seen in the scheduler
     - 1 and 3
   * - last word to the next ASSIGN
     - at least 4 (lookup 6 to 68)
   * - start to process_finish
     - 4,392 in every one of 781 bursts
   * - process_finish to ready_seen
     - 3
   * - process_finish to the reservation freed
     - at least 82
   * - settle after an issue
     - 7

With these the argument in the verification plan (Mutants, What is still open) shows that
the choice at ASSIGN never differs, and that accept_allowed cannot differ while the
processing times differ by less than 58 cycles. To check it, a copy of the RTL with the
mutation in engine 3 alone (a parameter through vamos_engine) ran the bench's nine runs, 31
runs with arrivals timed by strobes, egress holds and slow ingress, and the closest case
that we could build. Every top port had the same value in every cycle as in the correct
RTL. The same mutation in engine 0 failed the workload at once. In the closest case engine 3
gets its second job two cycles after engine 0 finished a job, and engine 0's other job is
freed 84 cycles after engine 3's first job finished, against the 58 cycles of the argument.
A cycle model of the scheduler, engines and reorder buffer with the latencies above matched
the RTL's workload run in all 56 issues and frees and met neither difference in 12,670
random and searched sequences; with the processing time made 20,000 cycles longer on
engines 1 to 3 it did find an accept_allowed difference.

The probes, the mutated copy and the cycle model were scratch work outside the project and
are not kept, so this record is their only account. No tool proved the top-level case: a
proof would have to hold the fixed burst time over several bursts of the whole top.
