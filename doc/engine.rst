Engine arithmetic
=================

An engine takes one paired burst at a time and hands back 116 soft values for each user. It
writes the burst into the free one of its two burst stores, estimates both users' channel
taps from the training, and picks the user with more tap energy as the stronger one. It then
builds the stronger user's covariance and cross-correlation on the MAC lanes, solves for the
widely linear MMSE weights, equalizes, subtracts the stronger user's regenerated signal into
the residual store, and repeats the estimation, solve and equalization for the weaker user on
the residual.

This document covers the engine's own units: ``vamos_engine``, ``engine_control``,
``burst_bank``, ``estimator``, ``canceller`` and ``mac_array`` in ``rtl/``. The solver and the
equalizer have documents of their own (*Solver* and *Equalizer*). The bit-accurate model is
``engine_model()`` in ``model/engine.py``, which calls ``solve()`` and ``equalize()`` from the
other two models. ``model/bursts.py`` makes the synthetic bursts, ``model/schedule.py`` gives
the cycle count of a burst, and ``model/test_model.py`` holds the model's tests.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Does
   * - burst_bank
     - Takes a job when a burst store is free, writes its 156 sample words at addresses 0 to
       155, and hands full stores to processing in the order they were filled. Each store has
       its own job registers (carrier, both sequences, reservation) behind a clock gate.
   * - engine_control
     - Starts the estimator, solver, equalizer and canceller in turn, steers their memory
       ports and drives status_busy. It also keeps each unit's clock enable, which opens the
       unit's gate in its phase and for four cycles after.
   * - estimator
     - Stream energies and normalizing shifts, channel taps of both users, the tap energy
       comparison, the covariance and the cross-correlation, and the write-back chain into the
       coefficient store.
   * - canceller
     - Loads the stronger user's taps once a burst, takes the decisions from the traceback and
       writes the residual.
   * - mac_array
     - LANES lanes of 12x12 multiply and 32-bit accumulate, and the write-back chain. Each
       lane's product and accumulator sit behind gates that open with their load enables, and
       the chain behind one that opens on capture and shift.

Every unit drives zeros on its lane and memory outputs while it is idle, so the lane inputs
and each memory port are the OR of their users. The estimator, solver, equalizer and
canceller run their registers from a gated clock that engine_control opens only in their
own phases (plan, *Clock gating*), and a gated register holds its value while its gate is
closed, so outputs that other units read after a phase keep their last value. A memory's read data reaches another memory
only through at least one register.

Arithmetic
----------

All values are integers and ``>>`` is an arithmetic shift (floor). sat12 limits a value to
-2,048 to 2,047. Stream m is ant0 I, ant0 Q, ant1 I and ant1 Q for m = 0 to 3, and s_m[n] is
its sample at symbol n. Training symbol t[i] is +1 for bit i = 0 and -1 for bit 1, and lies
at burst symbol 61 + i.

Energies and shifts
~~~~~~~~~~~~~~~~~~~

.. math::

   E_m = \sum_{n=50}^{101} s_m[n]^2, \qquad
   \mathrm{shift\_a} = \max(0, \mathrm{bitlen}(\max E) - 14), \qquad
   \mathrm{shift\_b} = \max(0, \lceil \mathrm{bitlen}(26 \max E) / 2 \rceil - 13)

E is at most 52 x 2^22, so it fits in 32 bits and 26 max E in 33. The shifts leave the
estimator as registers and hold from the first covariance word of a user to the end of its
solve.

Channel taps and the stronger user
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. math::

   h_u[m][k] = \mathrm{sat12}\Big(\big(\sum_{i=5}^{20} s_m[61+i+k]\, t_u[i]\big) \gg 4\Big),
   \qquad k = 0 \dots 4

for both users. User 1 is the stronger one when the sum of its 20 squared taps is larger
than user 0's, and user 0 otherwise (a tie goes to user 0). The taps are stored two to a
word, user 0 in bits 15:0 and user 1 in bits 31:16, each sign-extended from 12 bits.

Covariance and cross-correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The observation is x_n[5m + k] = s_m[n + k], with samples past symbol 155 taken as 0.

.. math::

   R[i][j] = \sum_{n=61}^{86} x_n[i]\, x_n[j] \quad (j \le i), \qquad
   p[i] = \sum_{q=0}^{25} x_{61+q}[i]\, t[q]

Both sums run over the 26 training positions. R is at most 26 x 2^22 and fits in 32 bits.
The normalizing shifts still come from the energies over positions 50 to 101. A diagonal
entry R[i][i] is at most the energy of its stream, so after the shift it stays below 2^14 as
before. On ordinary bursts it now lies between 2^12 and 2^13, since the training covers about
half of the energy window, and the solver's diagonal loading of 16 is 2^-8 to 2^-10 of the
largest diagonal entry. The weaker user's pass uses the residual for s
and recomputes E and the shifts from it.

The 20 x 20 matrix falls into 5 x 5 blocks, one for each pair of streams, and inside a block
every diagonal is one lag correlation over a window that moves by one symbol from entry to
entry. We therefore sum only the 74 base entries, those with k = 0 or k' = 0, over all 26
positions. An entry at (k, k') with a = min(k, k') > 0 is its base entry plus the products
that enter and leave the window:

.. math::

   R(k, k') = R(k-a, k'-a) + \sum_{t=1}^{a} \Big( s_m[86 + p_t]\, s_{m'}[86 + q_t]
              - s_m[60 + p_t]\, s_{m'}[60 + q_t] \Big), \qquad p_t = k - a + t, \ q_t = k' - a + t

The identity is exact, so the result equals the direct sum bit for bit. A lane cannot take the
negative of a 12-bit sample when that sample is -2,048, so each leaving product is formed as
(~s) s' + s', which equals -s s' for every pair of 12-bit values.

Cancellation
~~~~~~~~~~~~

.. math::

   r_m[n] = \mathrm{sat12}\Big(s_m[n] - \sum_{k=0}^{4} h_S[m][k]\, a_S[n-k]\Big), \qquad a_S[j] = 0 \text{ for } j < 0

for n = 0 to 155, where a_S is the stronger user's decided symbol (+1 or -1) and h_S its taps.
The difference needs 15 bits before saturation.

Coefficient store
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Contents
   * - 0 to 209
     - R[i][j] at i(i+1)/2 + j, 32 bits, then the solver's working matrix, two 16-bit
       entries to a word
   * - 210 to 229
     - p[i], then the weight w[i] in its place (sign-extended from 12 bits)
   * - 230 to 249
     - channel taps of both users for element 5m + k, two to a word
   * - 250 to 255
     - not used

The solver owns both ports from its start to its done, reads R and p once and factors in
place (see *Solver*, Working matrix in the store). The equalizer reads the weights from word
210.

Estimator
---------

Sample window
~~~~~~~~~~~~~

Sample words stream into a five-word window that holds x_n at window position n. The window
moves up by reading s[n + 5] into its top word, or down by reading s[n - 1] into its bottom
word, one word a cycle. A read issued in cycle c reaches the window at the end of cycle c + 2,
the window is used in cycle c + 3 and the lane operands are registered at its end. The
product follows one cycle later and the accumulator one more.

Batches
~~~~~~~

A batch holds one entry in each lane. A lane's entry names its two window elements (or one
element and a training symbol) and the range of positions over which it is enabled. Outside
that range the lane multiplies zeros, so every lane of a batch can be cleared on the batch's
first position. The batches of a scan run back and forth: a batch that ends at the top
position is followed by one that starts there and runs down, so the window is filled only
once a scan.

The lane configurations come from a walker that emits one entry a cycle into a shift register
along the lanes. It fills the next batch's configuration while the current one runs, and the
register is copied into the lanes' batch configuration in the cycle before the new batch's
first operand. Entries are placed so that the first one sits in lane LANES-1, which is the
first to leave on the write-back chain.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Scan
     - Positions
     - Batches
     - Entries
   * - energies and first taps
     - 46 to 97
     - 1
     - four energies (element 5m + 4), then taps
   * - channel taps
     - 66 to 81
     - ceil(44 / LANES) - 1
     - the remaining taps, user 0 and 1 of one element in turn
   * - covariance base
     - 61 to 86
     - ceil(94 / LANES)
     - 74 base entries, then p
   * - edge corrections
     - none
     - ceil(136 / LANES)
     - derived entries by level a = 1 to 4

The weaker user's pass runs the first scan with the four energies only and goes on to the
covariance. Between the tap scans and the covariance, the estimator reads the 20 tap words
back and squares both users' taps on lanes 0 and 1 to find the stronger user.

Edge corrections
~~~~~~~~~~~~~~~~

When the last base batch starts, the window is at one end of the range and is copied into an
edge register. When the base scan ends, the window is at the other end. A derived batch of
highest level A then runs 3A steps without reading the store: A entering products from the
window at position 86, A leaving products and A correction products (1 x s') from the window
at position 61, where slot p - 1 holds s[60 + p]. The base scan ends at 86 when the number of
base batches, ceil(94 / LANES), is odd and at 61 when it is even (ENDS_HIGH), so a derived
batch first runs the steps of the end that the window holds, then swaps the window and the
edge register, runs the steps of the other end, and swaps again before the next batch. A lane
of level a is enabled on steps t <= a only.

Write-back
~~~~~~~~~~

Two cycles after a batch's last operand, every accumulator is taken into the chain in the one
cycle before the next batch's first product replaces it. The chain then gives one word a
cycle from lane LANES-1, and a second walker, stepped by each valid word, names it. Energies
update the running maximum, taps are shifted, saturated and paired into tap words, and base
and cross-correlation words are written at their index. A derived word issues a read of its
base entry and is added to it three cycles later, on the way to the store and the solver.
Every energy, tap and base batch is at least LANES cycles long (52, 16 and 26 positions), so
its drain ends before the next capture. A derived batch runs only 3A steps, so the next one
waits in DERIVED_WAIT until the chain has drained, and a derived batch takes at least
LANES + 5 cycles.

Canceller
---------

The canceller reads the stronger user's taps once a burst, while the covariance runs, into
registers behind a clock gate. The traceback gives the decisions newest first, one a cycle,
and they shift into a 156-bit register behind a second clock gate. The cancellation then walks
from symbol 155 down to 0, so the decisions a[n] to a[n-4] are always the register's top five
bits.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - c
     - burst-store read of s[n] issued, decision bits a[n] to a[n-4] registered
   * - c + 1
     - signed sums of taps 0 to 2 and of taps 3 and 4 registered, each negative tap as its
       complement plus a carry
   * - c + 2
     - read data arrives, regenerated sum and sample word registered
   * - c + 3
     - difference and saturation registered
   * - c + 4
     - residual written at address n

An assertion in the canceller checks that every residual is written four cycles after the
read that it cancels, against the six that the specification allows.

Control and status
------------------

burst_bank holds job_ready at 0 while a job's samples are still arriving, as well as while no
store is free. engine_control starts a job when its burst store is full and the previous job
has finished.
status_busy rises with the start and falls in the cycle after the weaker user's equalizer
reports done, which follows the acceptance of the job's last soft word, and it stays low for
at least one cycle between jobs. The soft port is the equalizer's soft output register with
the job's carrier and reservation beside it. The last flag is set on the weaker user's word 0,
which is the last word that the traceback sends. A sample word that arrives in the same cycle
as its job is taken as the job's first word.

Phase schedule
--------------

``model/schedule.py`` counts a burst phase by phase from the state machines above, with the
solver's and equalizer's cycle counts as measured in the engine. Before the covariance
window moved to the training positions it agreed with the RTL's status_busy to the cycle at
7, 8, 9 and 10 lanes with soft_ready held at 1. Since then it has been compared at 7 lanes
only, where the workload's longest burst equals it (5,658 cycles with the solver in the
coefficient store, 4,392 before). The solver's count comes from its cycle-level model and
holds at every lane count, and the engine adds one cycle to each solve for passing done on
as the equalizer's start. At 8 lanes:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Phase
     - Cycles
   * - stronger user: energies, taps, tap power and shifts
     - 208
   * - stronger user: covariance base and cross-correlation
     - 334
   * - stronger user: edge corrections and hand-over
     - 250
   * - stronger user: solver
     - 1,248
   * - stronger user: equalizer
     - 625
   * - cancellation
     - 162
   * - weaker user: energies and shifts
     - 78
   * - weaker user: covariance
     - 584
   * - weaker user: solver and equalizer
     - 1,873
   * - burst
     - 5,362

.. list-table::
   :header-rows: 1

   * - LANES
     - Burst cycles
     - Budget
   * - 7
     - 5,658
     - 6,200
   * - 8
     - 5,362
     - 5,600
   * - 9
     - 5,226 (over)
     - 5,133
   * - 10
     - 5,086 (over)
     - 4,800

Verification
------------

The engine's RTL was compared with ``engine_trace()`` in a testbench of the engine alone, on
generated bursts at 7, 8, 9 and 10 lanes with random gaps in the sample stream and random
soft_ready. The tap words, the stronger user, both users' shifts, all 230 covariance and
cross-correlation words, the weights, the 156 residual words and all 58 soft words agreed bit
for bit on every burst run. That testbench is not part of the repository. The project's
top-level testbench tests the engine where it stands.

Measured recovery
~~~~~~~~~~~~~~~~~

The model's bit error rate on generated bursts (five-tap real channels with a decaying
profile on each stream, 40 bursts a point, data symbols only) is given below for the
covariance over the training positions and, for comparison, over the first plan's 48
positions (50 to 97). ``python3 model/recovery.py`` prints the table.

.. list-table::
   :header-rows: 1

   * - SNR
     - User 1 below user 0
     - Stronger user, 61 to 86
     - Weaker user, 61 to 86
     - Stronger user, 50 to 97
     - Weaker user, 50 to 97
   * - 20 dB
     - 4 dB
     - 0.00%
     - 2.63%
     - 6.25%
     - 14.72%
   * - 25 dB
     - 4 dB
     - 0.00%
     - 0.99%
     - 4.25%
     - 13.06%
   * - 25 dB
     - 2 dB
     - 0.00%
     - 0.60%
     - 3.79%
     - 11.47%
   * - 35 dB
     - 4 dB
     - 0.00%
     - 0.28%
     - 2.93%
     - 8.45%

Over 48 positions the covariance spans more than the cross-correlation, so the partner's
training sequence, which correlates with this user's by up to 7 of 26 at small lags, biases
the weights and leaves an error floor. Over the training positions both sums see the same
partner symbols and the floor goes. The recovery bounds are 0.5% for the stronger user and
2% for the weaker at 25 dB SNR with user 1 4 dB below user 0, and 0.5% and 5% at 20 dB with
the same ratio. ``test_recovery_bounds`` holds the model to them, and fails at the old
window.

Test sequences
~~~~~~~~~~~~~~

Set 1 holds the normal burst training sequences TSC 0 to 7 of 3GPP TS 45.002. Set 2 holds test
sequences of our own, not the standard's: ``generate_set_2()`` takes, for each set 1 sequence,
the 16-symbol cores with zero periodic autocorrelation at lags 1 to 5, extends them to
5 + 16 + 5 symbols, and draws one of those with the lowest correlation against the partner
with a fixed seed (45002).
