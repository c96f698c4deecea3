Burst bank mutant traced at the top's ports
===========================================

The last survivor of sign-off's mutant draws that is not proved at its level's ports is
``job_take`` stuck at 0 in the store-free update of engine 3's burst bank, in the top's draw.
The record *Mutant survivors at the level ports* gave the argument that no input shows it at
the top and a simulation that agreed, run on a scratch copy that was not kept. This run
makes that simulation part of the project. No RTL, constraint, flow or sign-off file changed.

``make mutant-trace`` applies the mutation to renamed copies of burst_bank and vamos_engine,
and only u_engine_3 of a copy of the top instantiates them. Each of the bench's nine runs
is simulated at seeds 1 to 8 on the RTL and on that copy, and a trace module writes the top's
outputs at both edges of core_clk and hclk whenever they change, the four engines'
job_ready, and each burst's cycles from the start of processing to process_finish. The
outputs must be equal line for line, time included, and the RTL's run must pass the bench.

Run at commit 42c3b2a, three runs side by side at four threads each:

.. code-block:: text

   mutant_trace: workload seed 1: 4040 output changes equal over 275578 clock edges, job_ready differs for 210293 ns
   mutant_trace: backpressure seed 1: 572 output changes equal over 34237 clock edges, job_ready differs for 29744 ns
   mutant_trace: commit_strobe seed 1: 1177 output changes equal over 60064 clock edges, job_ready differs for 60406 ns
   mutant_trace: core_reset seed 1: 800 output changes equal over 62870 clock edges, job_ready differs for 0 ns
   mutant_trace: hreset seed 1: 1052 output changes equal over 72985 clock edges, job_ready differs for 30204 ns
   mutant_trace: 469 bursts in the distinct runs of the RTL, 4392 to 4392 cycles from start to finish
   PASS mutant_trace bank_take_keeps_free in engine 3: every top output equal at every clock edge of 72 runs, 44 of them distinct (5042454 edges, 71141 output changes); job_ready differed inside in 32; 2.2 min

Engine 3 showed job_ready with both stores taken in the workload, backpressure,
commit_strobe and hreset runs, for a third of the workload, and no top output changed for
it. In core_reset, first_access, malformed, saturation and ahb_protocol engine 3 never held
two jobs. The runs at 100% ingress and egress repeat across seeds, so 44 of the 72 traces
are distinct. Every one of the 469 bursts that finished in the distinct runs took 4,392
cycles, so the argument's premise, processing times within 58 cycles of each other, held
in all of them.

The same mutation in engine 0 fails, as the argument expects, since the scheduler prefers
the lowest free engine (``make mutant-trace-fails``, with the fail cases in CI):

.. code-block:: text

   FAIL mutant_trace bank_take_keeps_free in engine 0: workload seed 1: first difference at line 67: RTL 'P 13298000 0 0 xxxxxxxx 1 0000000c 0 000', mutant 'P 13305000 0 0 xxxxxxxx 1 0000000c 0 000' (mutant bench FAIL)

.. list-table::
   :header-rows: 1

   * - Evidence for the top-level survivor
     - Before
     - After
   * - Simulation with the mutation in engine 3
     - nine runs and 31 scratch runs, copy not kept
     - ``make mutant-trace``, 72 runs (44 distinct) at every clock edge, 2.2 minutes
   * - Processing times measured
     - 781 bursts at 4,392 cycles, scratch probes
     - 469 bursts at 4,392 cycles, in the check's own trace
   * - Seen to fail
     - the mutation in engine 0 failed the workload, scratch run
     - ``make mutant-trace-fails``, in CI

What this does not do: it is a simulation of the bench's stimulus, not a proof over every
input. The survivor stays listed as argued and simulated. The 31 scratch runs of the earlier
record were not rebuilt here.
