Equalizer
=========

The equalizer detects one user of a paired burst. It runs the 20-tap widely linear filter on
the engine's MAC lanes, feeds the filtered samples to a four-state Viterbi detector at one
add-compare-select step per cycle, writes one trellis word per symbol into a free 256x48
store, and then traces the trellis back from the best final state. The traceback gives the
156 decisions that the canceller needs and the 116 soft values of the user, four to a word,
newest word first.

The engine runs it twice per job: for the stronger user on the burst store, with the
residual store holding the trellis, and for the weaker user on the residual store, with the
job's own burst store holding the trellis. The module is ``equalizer`` in
``rtl/equalizer.sv`` with ``viterbi`` and ``traceback`` below it. The bit-accurate model is
``equalize()`` in ``model/equalizer.py``.

Ports
-----

Every output leaves a register except ``trellis_enable`` and ``trellis_address``, which are
the OR of the forward pass's and the traceback's registers (only one of them is active at a
time), and ``operand_b``, ``operand_valid`` and ``accumulate_clear``, which fan one register
out to every lane.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Meaning
   * - clk, rst_n
     - in
     - core_clk and the engine's reset, active low.
   * - scan_en, clock_enable
     - in
     - The gate in front of every equalizer, detector and traceback register. clock_enable
       must be 1 from the cycle of start until the cycle after done, and scan_en opens the
       gate in shift.
   * - start
     - in
     - Starts one user. Taken only while the equalizer is idle.
   * - user
     - in
     - Sampled at start and given back on soft_user.
   * - training_sequence[25:0]
     - in
     - Sampled at start. Bit i is training symbol i at n = 61 + i, 0 for +1 and 1 for -1.
   * - weight_base[7:0]
     - in
     - Coefficient store address of w[0]. The 20 weights lie at weight_base to
       weight_base + 19, each sign-extended from bits 11:0. It must not change while the
       equalizer runs.
   * - done
     - out
     - One-cycle pulse after the last soft word has been accepted and the last decision
       given.
   * - sample_read_enable, sample_read_address[7:0], sample_read_data[47:0]
     - out, out, in
     - Read port of the store that holds the user's samples. Data of a read issued in
       cycle n is taken in cycle n+2. Only addresses 0 to 155 are read.
   * - weight_read_enable, weight_read_address[7:0], weight_read_data[31:0]
     - out, out, in
     - Read port of the coefficient store, data in cycle n+2. Read in every cycle of the
       filter phase.
   * - operand_a, operand_b [LANES-1:0][11:0], operand_valid, accumulate_clear [LANES-1:0]
     - out
     - MAC lane operands. All zero outside the filter's multiply cycles.
   * - accumulator[LANES-1:0][31:0]
     - in
     - Lane accumulators. Bits 27:0 are used.
   * - trellis_enable, trellis_write_enable, trellis_address[7:0], trellis_write_data[47:0],
       trellis_read_data[47:0]
     - out, out, out, out, in
     - Port of the store that holds the trellis, read data in cycle n+2. Words 0 to 155
       are written and read back. All zero while idle.
   * - decision_valid, decision_index[7:0], decision_bit
     - out
     - One decision per valid cycle, with no backpressure: index 155 and 154 first, then
       153 down to 0, one a cycle while the traceback runs. The bit is 1 for symbol -1.
   * - soft_valid, soft_ready, soft_data[23:0], soft_word[4:0]
     - out, in, out, out
     - Soft words, four values with the oldest in bits 5:0, at place soft_word (0 to 28)
       of the user's burst. Words leave from 28 down to 0. A word moves when soft_valid
       and soft_ready are both 1.
   * - soft_user
     - out
     - The user sampled at start.

Arithmetic
----------

All values are integers, ``>>`` is an arithmetic shift (floor), and sat(v, L) limits v to
-L to L. A symbol bit b stands for the symbol 1 - 2b.

Filter
~~~~~~

.. math::

   y_n = \sum_{m=0}^{3} \sum_{k=0}^{4} w[5m+k] \, s_m[n+k], \qquad s_m[j] = 0 \text{ for } j > 155

for n = 0 to 155. With 12-bit samples and weights, \|y\| < 2^27, so each y is the low 28 bits
of its lane accumulator.

Expected levels
~~~~~~~~~~~~~~~

The levels come from the 16-symbol training core, i = 5 to 20:

.. math::

   F_k = \sum_{i=5}^{20} y_{61+i} \, t[i-k], \qquad k = 0, 1, 2

\|F_k\| < 2^31. The shift s is the smallest s >= 0 with F0 >> s in -512 to 511, that is
s = max(0, width - 10) with width the two's complement width of F0. Then

- G_k = sat(F_k >> s, 1023). G0 lies in -512 to 511, and \|G0\| >= 256 whenever s > 0.
- E[2y+z] = G0 + (1 - 2y) G1 + (1 - 2z) G2 for the older symbol bits y and z, so
  \|E\| <= 2,558.
- The samples are Y_n = sat((16 y_n) >> s, 4095). The factor 16 is the length of the core,
  so that Y and G share one scale.

Forward pass
~~~~~~~~~~~~

The state after step n is (a_n, a_(n-1)), numbered 2x + y with x and y their bits. The
branch from state 2y + z with new symbol bit x has the metric

.. math::

   B(x, y, z) = \begin{cases} |Y_n - E[2y+z]| & x = 0 \\ |Y_n + E[3-2y-z]| & x = 1 \end{cases}

which is at most 6,653 (13 bits). All four path metrics P start at 0. In step n, state 2x + y
takes the candidates c_z = P[2y + z] + B(x, y, z), and with D = c_0 - c_1 taken as a 16-bit
signed value it chooses z = 1 when D > 0 and z = 0 otherwise. The new metric is c_z, the
decision bit is z and the margin is min(\|D\|, 1023).

Path metrics are 16 bits and wrap. We do not normalize them, because every compare is made on
a difference modulo 2^16. That is exact while the true difference lies below 2^15. From any
state, every state can be reached in two steps, so two steps after the smallest metric m no
metric exceeds m + 2 x 6,653, and no metric is ever below m. Two candidates therefore differ
by at most 3 x 6,653 = 19,959. The model's tests check the bound on full-scale random input.

Trellis word n holds, for each state s, a 12-bit field at bits 12s + 11 to 12s: the
decision bit in bit 0, the margin in bits 10 to 1 and 0 in bit 11.

After step 155 the best state is taken in two levels, state 0 against 1 and 2 against 3,
then the two winners, each time by the sign of the 16-bit difference and with a tie going
to the lower state.

Traceback and soft values
~~~~~~~~~~~~~~~~~~~~~~~~~

The best state gives a_155 (its bit 1) and a_154 (its bit 0). For n = 155 down to 2, the
field of the current state s in trellis word n gives the decision bit z, which is a_(n-2),
and the margin M. The next state is 2(s mod 2) + z.

The margin is the path metric distance to the best path that differs in a_(n-2), in units
of the metric, where a clean single-symbol error costs about 2\|G0\|. It is brought to the
soft scale through

.. math::

   R = \lfloor 2^{20} / \max(|G0|, 256) \rfloor, \qquad
   v = \min(31, (M R) >> 16)

R lies in 2,048 to 4,096. The soft value of symbol n - 2 is v for z = 0 and -v for z = 1, so a
margin of 2\|G0\| or more saturates at 31. A value can be 0, and then its sign says nothing.
Soft value q (0 to 115) belongs to symbol 3 + q for q < 58 and to 87 + (q - 58) otherwise,
and goes into word q / 4 at bits 6(q mod 4) + 5 to 6(q mod 4).

Schedule
--------

Filter blocks
~~~~~~~~~~~~~

The filter works in blocks of LANES outputs. In a block, lane l accumulates y for symbol
base + l over 20 steps. Step t uses tap k = t / 4 and stream m = t mod 4, so the weight
w[5m + k] is the same for every lane and is broadcast. The lanes read their samples from a
window of LANES sample words, where lane l sees word base + l + k. After each tap the window
moves down by one word and takes word base + LANES + k at the top, straight from the sample
store. In the read slots left over, the next block's LANES words are read into a preload
buffer, which becomes the window at the block boundary. A word past symbol 155 is not read
and counts as zero.

The training core comes first, in blocks at 66, 66 + LANES and so on until symbol 81 is
covered (two blocks at 8 to 10 lanes, three at 7). The blocks from symbol 0 to 155 follow.
The core is filtered twice, so that the levels are known before the forward pass begins
and no filtered sample has to be stored.

The weights are read from the coefficient store in every filter cycle, three cycles ahead of
the operand register. Each lane's accumulator is complete in the third cycle of the next
block, one cycle before the clear of that block lands, and all of them are taken into a
capture chain in that cycle. The chain hands one filtered sample a cycle to the training sums
or, in the symbol blocks, to the shifter.

Level setup
~~~~~~~~~~~

The three training sums F0 to F2 take the core's filtered samples as they leave the chain.
Right after y_81, five setup cycles find the shift, pass F0 to F2 through the sample shifter
to give G0 to G2, and form the four branch levels E. The reciprocal R follows by a 13-step
restoring division. Setup ends well before the first symbol block leaves the chain.

Forward pipeline
~~~~~~~~~~~~~~~~

Each filtered sample takes one cycle in the shifter (Y), one for the eight branch metrics,
and one for the add-compare-select step, whose register is also the trellis store's write
register. The loop itself is one 16-bit carry chain and a select per state: the compare
takes D as one four-operand sum (both path metrics and both branch metrics) beside the two
candidate adds. The best final state takes two more cycles.

Traceback
~~~~~~~~~

Reads go out newest first, one a cycle, and return three cycles after the cycle that issues
them. The state recursion and the decision output act on the word as it returns. The margin
is multiplied by R in the same cycle, and the soft value enters an eight-entry FIFO in the
next. From the FIFO, four values make a word in a pending register, which moves to the output
register when that is empty or being accepted. A read whose symbol has a soft value is issued only while the FIFO's
count plus such reads in flight is below eight, so a held soft_ready stops the traceback
and loses nothing. Reads for the tail and training symbols go ahead regardless.

Cycle counts
~~~~~~~~~~~~

From start to done with soft_ready held at 1, measured in simulation:

.. list-table::
   :header-rows: 1

   * - LANES
     - Filter blocks
     - Last lane cycle
     - Traceback starts
     - done
   * - 7
     - 3 + 23
     - 531
     - 541
     - 700
   * - 8
     - 2 + 20
     - 452
     - 464
     - 623
   * - 9
     - 2 + 18
     - 413
     - 424
     - 583
   * - 10
     - 2 + 16
     - 374
     - 388
     - 547

The filter takes LANES + 4 cycles of prologue and 20 cycles a block. The traceback and the
soft words take 159 cycles. The plan counts 3,120 / LANES + 160 cycles, and the equalizer
takes about 70 more at 8 lanes. The training blocks account for 40 of them, and the
prologue and the pipeline for the rest.

Timing and size
---------------

Synthesis for the slow corner meets the 7.142 ns clock at 7, 8 and 10 lanes by its layout
estimate, and reports that a build for speed would leave about 2.2 ns. The longest paths are
the add-compare-select loop and the training sums. The loop's compare is a four-operand sum
beside the two candidate adds, so the loop holds one 16-bit carry chain and a select.
soft_ready enables the soft output register and clears the pending word's valid bit, and
drives nothing else, so the engine can take it from its own port as the plan does with
egress_ready.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
   * - 7
     - 11,211
     - 1,797
     - 175,334
   * - 8
     - 11,767
     - 1,933
     - 185,928
   * - 10
     - 12,713
     - 2,205
     - 206,455

The sample window, the preload buffer and the capture chain hold about half of the registers
(LANES x 124 bits).
