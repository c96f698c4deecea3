Solver
======

The solver turns the covariance R and the training cross-correlation p of one user into the
20 weights of the widely linear MMSE filter. It works in place in the coefficient store,
where the estimator has written R and p, two 16-bit entries to a word once the first column
step has passed over them. A right-looking Cholesky factorization runs on four of the
engine's MAC lanes with one reciprocal square root per column. Because p is carried as an
extra row, the same column steps that factor R also perform the forward substitution. The
back substitution then reads the factor back column by column, takes partial sums on the
lanes and finishes each weight in the controller, and the weights leave block-normalized on a
12-bit weight stream.

The module is ``solver`` in ``rtl/solver.sv``, with ``rsqrt_unit`` and the generated seed
table ``rsqrt_seed`` below it. The bit-accurate model is ``solve()`` in ``model/solver.py``,
the seed table is written by ``model/make_rsqrt_table.py``, and the model's tests are in
``model/test_solver.py``. ``model/solver_schedule.py`` runs the same arithmetic cycle by
cycle on a model of the store, with the RTL's micro-ops and latencies, and its weights equal
``solve()`` for every case the tests draw.

Ports
-----

Every output leaves a register, except the lane operands, which are driven from the entry,
factor and weight registers through one multiplexer each.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Meaning
   * - clk, rst_n
     - in
     - core_clk and the engine's reset, active low.
   * - scan_en
     - in
     - Test enable of every clock gate.
   * - clock_enable
     - in
     - Opens the gate of every solver register but the rows. It must be 1 in the cycle of
       start and until the cycle after done.
   * - start
     - in
     - Starts one solve. Taken only while the solver is idle. R and p must be in the store
       from the cycle before, the last word written as late as that cycle.
   * - done
     - out
     - One-cycle pulse in the cycle after the last weight.
   * - shift_a[4:0], shift_b[4:0]
     - in
     - The estimator's shifts for R and p, taken with start.
   * - store_read, store_read_address[7:0]
     - out
     - Read port of the coefficient store. All zero while the solver is idle.
   * - store_read_data[31:0]
     - in
     - The word read, in the wrapper's output register two cycles after the read.
   * - store_write, store_write_address[7:0], store_write_data[31:0]
     - out
     - Write port of the coefficient store, for the working matrix. All zero while the
       solver is idle.
   * - operand_a, operand_b [LANES-1:0][11:0], operand_valid, accumulate_clear [LANES-1:0]
     - out
     - MAC lane operands. Only lanes 0 to 3 are used, and all are zero while the solver is
       idle.
   * - product [LANES-1:0][23:0]
     - in
     - Lane products, registered a times b in cycle n+1. Read only in cycles after the
       solver has issued on that lane.
   * - accumulator [LANES-1:0][31:0]
     - in
     - Lane accumulators in cycle n+2, cleared by accumulate_clear with operand_valid.
       Bits 28:0 are used.
   * - weight_valid, weight_index[4:0], weight[11:0]
     - out
     - The weights, one per cycle for 20 consecutive cycles, index 0 to 19 in order, with
       no backpressure. The engine writes them into the store at words 210 to 229.

Arithmetic
----------

All values are integers, ``>>`` is an arithmetic shift (floor), sat_n limits a value to n-bit
two's complement, and round(v, s) is (v + 2^(s-1)) >> s for s > 0 and v * 2^(-s) otherwise.

Load and diagonal loading
~~~~~~~~~~~~~~~~~~~~~~~~~

.. math::

   A[i][j] = \mathrm{sat}_{16}\big((R[i][j] \gg \mathrm{shift\_a}) + 16\,[i = j]\big), \qquad
   b[i] = \mathrm{sat}_{16}(p[i] \gg \mathrm{shift\_b})

The estimator's shift_a puts the largest diagonal below 2^14, so the loading of 16 is 2^-10 of
the strongest stream's power, 30 dB below it and well under the noise at working
signal-to-noise ratios. It bounds every pivot from below by 16 in exact arithmetic, which
keeps the reciprocal root at 1/4 or less and the trailing matrix away from the last bits of
its 16-bit entries. Of 16, 32 and 64, the smallest loses the least filter output energy on
sample covariances, as the model's tests measure.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

A pivot d below 16, every non-positive pivot included, is taken as 16. This can only happen
through rounding in a near-singular matrix or through an input that is not a covariance, and
it keeps the factor bounded in both cases. The solver gives no other sign of it.

d is shifted left by the largest even count 2h that leaves it below 2^16, so d_n = d 2^(2h)
lies in [2^14, 2^16). Its top six bits index a 48-entry table of seeds y0, each
round(2^18 / sqrt(centre of its interval)), limited to 2047, with the seed's square q =
min(2047, (y0^2 + 1024) >> 11) beside it. One Newton step in two multiplies gives the root:

.. math::

   e = \mathrm{sat}_{12}\big(\mathrm{round}(\min(2047, \mathrm{round}(d_n, 5))\,q - 2^{20},\ 4)\big), \qquad
   r = \mathrm{limit}_{[1024, 2047]}\big(y_0 - \mathrm{round}(y_0 e, 17)\big)

so that r 2^(h-18) is 1/sqrt(d) to within two steps of r for every pivot. The diagonal entry of
column k is then replaced by {h, r} (bits 14:0) for the back substitution.

Factor and forward substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The factor is held as 16 times its true value in 12 bits. For column k = 0 to 19 and every
row i from k + 1 to 20, the entry A[i][k] (16 bits) is split into a = A >> 4 and
l = A & 15, so that one 12x12 multiply takes each half:

.. math::

   L[i][k] = \mathrm{sat}_{12}\big(\mathrm{round}(16\,a\,r + l\,r,\ 14 - h)\big)

A column entry is at most sqrt(A[i][i] d), so L is at most 16 x 2^7, which 12 bits hold with
the one edge value saturated. Row
20 is b, and L[20][k] is the forward substitution result y_k at the same scale, which is below
16 x 128 because b^T A^-1 b <= 2^14 follows from the estimator's shifts. Then for every column
j from k + 1 to 19 and every row i from j to 20:

.. math::

   A[i][j] \leftarrow \mathrm{sat}_{16}\big(A[i][j] - \mathrm{round}(L[i][k]\,L[j][k],\ 8)\big)

The diagonal update of row k + 1 is the next pivot. After column 19, row i holds L[i][0..i-1]
and {h, r} of column i, and row 20 holds y.

Back substitution
~~~~~~~~~~~~~~~~~

The weights are held as W = 2^16 w in 23 bits. For k = 19 down to 0:

.. math::

   T_k = 2^{16}\,y_k - \sum_{i=k+1}^{19} L[i][k]\,W_i

exactly, in 40 bits. T_k is shifted right by the smallest t that leaves it in 12 bits, giving
M, and

.. math::

   W_k = \mathrm{sat}_{23}\big(\mathrm{round}(M\,r_k,\ 22 - h_k - t)\big)

Each weight therefore has the root's 11-bit precision, whatever its size. The controller's
own multiplier, the one in the reciprocal root unit, forms L[k+1][k] W_(k+1) and the product
M r_k, because each of these sits on the loop from one weight to the next, where a round trip
through a lane would cost three cycles. Since b^T A^-1 b is
at most 2^14 and the loading keeps the smallest eigenvalue at 16 or more, \|w\| stays below 32
and W never saturates on a covariance. The lanes multiply a 12-bit L by the two halves of W,
W >> 11 and W & 2047, so each term takes two multiplies.

Block normalization
~~~~~~~~~~~~~~~~~~~

With m the largest \|W_k\| and s = bitlength(m) - 11, the output is W_k >> s (or W_k << -s when
s is negative), so the largest weight magnitude lies in 1,024 to 2,047. All-zero weights,
from p = 0, stay zero. The overall scale is free because the equalizer does not depend on it.

Accuracy
~~~~~~~~

The model's tests build covariances from two-user bursts through random five-tap channels
with the estimator's own arithmetic, and compare the weights with numpy's floating-point
solution of the same loaded 16-bit system.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Correlation with the float solution
     - Filter energy lost against the float solution
   * - 5 to 15 dB, independent or correlated channels
     - above 0.99
     - below 0.05 dB
   * - 20 dB
     - above 0.97
     - below 0.05 dB
   * - 40 dB, correlated channels, or one antenna 20 dB weaker
     - not asserted
     - below 0.5 dB

In the last group the matrix is near singular, so weights that differ along its weakest
directions filter equally well; they are judged by the energy lost. Against the unloaded
solution at 12 dB the loading costs less than 0.1 dB.

Working matrix in the store
---------------------------

The estimator writes R[i][j] (i < 20) at word i(i+1)/2 + j and p[j] at word 210 + j, one
32-bit value a word. The solver reads these raw words once, in its first column step, turns
each into its 16-bit loaded entry and writes the entries back two to a word. From then on
the working matrix is packed by column. Word w of column j holds rows j + 2w (bits 15:0) and
j + 2w + 1 (bits 31:16), so column j takes ceil((21 - j) / 2) words and the whole matrix 120.
The word sits at the raw place of entry (j + w, j), which is

.. math::

   a(j, w) = \frac{(j + w)(j + w + 1)}{2} + j

Every packed word of column j therefore lands on a raw word of the same column, at a row no
further down than the two it holds. The first step reads each column from the top, so a
raw word has always been read before a packed word replaces it. All packed words lie in
words 0 to 209. Words 210 to 229 are free once p has been read, and the weights are written
there at the end. Words 230 to 249, the channel taps of both users, are never touched.

Moving down a column, the next word is j + w + 1 further on, and the first word of column
j + 1 lies j + 2 after that of column j, so the addresses come from two adders.

A column in the store reads as follows after the factorization. Word 0 holds {h, r} of the
column and L[j+1][j], the words after it hold L[i][j] for i up to 19, and the last word
holds y_j in row 20 (bits 15:0 when 21 - j is odd, with zero above it).

Pipeline
--------

Every micro-op reads one word and runs through the same six stages. Cycle numbers count
from the read.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - 0
     - The read is issued with its address.
   * - 2
     - The word is in the store wrapper's output register.
   * - 3
     - The entry register takes each 16-bit half, or in the first step the raw word shifted
       by shift_a (shift_b for row 20), loaded on the diagonal and saturated. The lane
       operands are driven from the entry, factor, root and weight registers.
   * - 4
     - The products are in the lanes. A scale adds its two partial products and the rounding
       constant, an update subtracts its rounded product from the old entry, and both
       results are registered.
   * - 5
     - Shift and saturation. The write data register, the factor register of the row and the
       pivot register load at the end of this cycle.
   * - 6
     - The write is presented, so the word can be read again from cycle 7.

Each word carries two entries, element 0 in bits 15:0 and element 1 in bits 31:16. Element e
uses lane 2e and lane 2e + 1. A scale multiplies A >> 4 on lane 2e and A & 15 on lane 2e + 1
by the root. An update multiplies the row's factor by the column's factor on lane 2e. A back
substitution term multiplies L by W >> 11 on lane 2e and by W & 2047 on lane 2e + 1. Lanes 4
to 6 stay idle. In the first step a raw word carries one entry, so one element works in each
cycle, and the write of a packed word waits for its second entry, or for the column's last
entry when that one is alone.

The factors of the current column are kept in 21 row registers of 12 bits, one for each row,
because every update needs two of them. The same registers hold the weights, 23 bits each,
during the back substitution.

Schedule
--------

The schedule depends on nothing but the matrix size, so every solve takes the same cycles.
Reads issue in a fixed order, one a cycle, with waits where a value is not yet ready. The
model checks that no word is read while a write to it is in flight, and that no cycle reads
and writes the same word.

Factor columns
~~~~~~~~~~~~~~

Step 0 reads the raw (0, 0) entry first, for the first pivot. Step k then runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Micro-ops
   * - from s + 3
     - Scale, column k from row k, once the root of pivot k has started in cycle s. The
       first word also writes {h, r} into the diagonal.
   * - from the first scale + 4
     - Updates, column j = k + 1 to 19 in order, each from row j down, with L[j][k] as
       the second factor. Row i's factor can be read from cycle 6 of its scale micro-op,
       and the first update waits at least four cycles after the first scale so that each
       update finds both factors at its cycle 3. The rule has no cycle to spare when a
       column has four scale words or fewer.
   * - first update + 6
     - The first update is the diagonal of column k + 1, so its result, loaded at cycle 5,
       is the next pivot, and the reciprocal root starts.

Step 0 reads 230 raw words, one entry each. Step k > 0 reads ceil((21 - k) / 2) words for its
scale and the words of the columns it updates. Steps 0 to 14 are bound by their reads, and
steps 15 to 18 by the loop from the first update through the root to the next scale, which
takes 13 cycles. After column 19 the back substitution waits until its last word is written.

Back substitution
~~~~~~~~~~~~~~~~~

Column k (k = 19 down to 0) is read from its last word up to word 0. Each term L[i][k] W_i
with i >= k + 2 takes its two multiplies in the lanes, and y_k goes in on lane 2e as y_k
times -32, so that the column's sum in the lanes is

.. math::

   S_k = \sum_{i=k+2}^{19} L[i][k]\,W_i - 2^{16}\,y_k

with the high lanes weighted by 2^11. The first word of a column clears the accumulators.
A word is read only when the weights of its rows will be in their registers by cycle 3, so
word 1, which needs W_(k+2), comes last but one. Word 0 is read last and gives {h, r} and
L[k+1][k] to the controller. Five cycles after it the accumulators hold the column's sum,
which the controller adds into one register.

Step k in the controller takes six cycles, as before: L[k+1][k] W_(k+1) in two multiplies,
T_k = -S_k - L[k+1][k] W_(k+1), the 12-bit mantissa, the product with the root, and the
rounded and saturated W_k. It starts when W_(k+1) is known and the sum is in its register.
The root, its shift and L[k+1][k] are copied into the step's own registers as it starts,
because the next column's word 0 may arrive before the step ends.

Weight stream
~~~~~~~~~~~~~

Two cycles after W_0 the 20 weights are read from their registers in index order, shifted
and sent, and done follows the last one. The engine writes each weight into the store at
word 210 + index.

Port use
--------

The solver owns both ports of the coefficient store from start to done. The engine starts
it in the cycle after the estimator's hand-over, and the estimator's last write-back word is
written as late as the cycle before start, so it is in the store before the first read.
Nothing else reads or writes the store during a solve: the canceller has taken the taps in
the first phase, and the equalizer starts only after done. In the weaker user's pass the
estimator writes the new R and p over the packed matrix and the stronger user's weights,
which the equalizer has read by then, and the second solve runs the same way.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Phase of a solve
     - Read port
     - Write port
     - Cycles
   * - step 0
     - 231 raw reads
     - 120 packed words
     - 240
   * - steps 1 to 19
     - 805 packed reads
     - 805 packed words
     - 836
   * - back substitution
     - 120 packed reads
     -
     - 148
   * - weight stream
     -
     - 20 weights
     - 23

Cycle counts
~~~~~~~~~~~~

From start to done, for every case and every lane count, as the model runs it
(``python3 model/solver_schedule.py``): 1,076 cycles for the factorization with forward
substitution, 148 for the back substitution and 23 for the weights and done, 1,247 in all.
That is 632 cycles more than the lane-register solver at 7 lanes. The architecture counts
about 520 cycles for a solve, and the burst's budget absorbs the difference (see the plan,
section *Cycle budget*).

Timing
------

The store's read data reaches the lanes through two registers. The wrapper's output register
sits at the macro's pins, because the macro's clock-to-output takes about 5.3 ns of the period
at the slow corner. The entry register then takes the word after at most a 32-bit shift, the
diagonal loading and a saturation, so the operand path from the entry register to the
multipliers starts at a register beside the lanes. Each multiply stage holds one 12x12
multiply, and the stage after it at most a 29-bit three-input add. The write data leaves a
register, so the store's write pins see no logic.

Size
----

Without the 3,680 bits of row registers and their read multiplexers, the solver is the
controller, the reciprocal root unit, 21 row registers of 23 bits, the entry, product and
write data registers of two elements and the address counters. We expect about 7,000 cells
against 25,228 with the lane registers, and about 43,000 for the engine. The count by unit
from a synthesis that keeps the hierarchy is in the plan, section *Levels*.
