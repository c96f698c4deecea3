Solver
======

The solver turns the covariance R and the training cross-correlation p of one user into the
20 weights of the widely linear MMSE filter. It takes R and p from the write-back chain as
the estimator writes them, so nothing is read back from the coefficient store, and keeps
them in lane-local row registers: row i of the 21-row augmented matrix lives in lane
i mod LANES, with p as row 20. A right-looking Cholesky factorization runs on the engine's
MAC lanes with one reciprocal square root per column. Because p is carried as an extra row,
the same column steps that factor R also perform the forward substitution. The back
substitution then takes partial sums on the lanes and finishes each weight in the
controller, and the weights leave block-normalized on a 12-bit weight stream.

The module is ``solver`` in ``rtl/solver.sv``, with ``solver_lane`` (one per lane),
``rsqrt_unit`` and the generated seed table ``rsqrt_seed`` below it. The bit-accurate model
is ``solve()`` in ``model/solver.py``, the seed table is written by
``model/make_rsqrt_table.py``, and the model's tests are in ``model/test_solver.py``.

Ports
-----

Every output leaves a register, except the lane operands, which each lane drives from its
own registers through one operand multiplexer.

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
   * - start
     - in
     - Starts one solve. Taken only while the solver is idle, after the last snoop word.
   * - done
     - out
     - One-cycle pulse in the cycle after the last weight.
   * - shift_a[4:0], shift_b[4:0]
     - in
     - The estimator's shifts for R and p. They are applied as each snoop word arrives, so
       they must hold from the first snoop word of a solve to the cycle after the last.
   * - snoop_valid, snoop_index[7:0], snoop_data[31:0]
     - in
     - One word of the write-back chain. Index 0 to 209 is R[i][j] at i(i+1)/2 + j with
       j <= i, index 210 + i is p[i], and any other index is ignored. Words may come in any
       order, with any gaps, and a repeated index overwrites. All 230 must arrive before
       start, the last one as late as the cycle before it, and none while the solver runs.
   * - operand_a, operand_b [LANES-1:0][11:0], operand_valid, accumulate_clear [LANES-1:0]
     - out
     - MAC lane operands. All zero while the solver is idle.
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
       no backpressure.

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
own multiplier, the one in the reciprocal root unit, forms L[k+1][k] W_(k+1), the product
M r_k and, in the factor, the square of L[k+1][k] for the next pivot, because each of these
sits on a loop from one column or step to the next, where a round trip through a lane would
cost three cycles. Since b^T A^-1 b is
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

Lanes and row registers
-----------------------

Lane l owns rows l, l + LANES and l + 2 LANES (up to row 20) in slots 0, 1 and 2. A row i below
20 has i + 1 entries (columns 0 to i), and row 20 has 20, so the 8 lanes hold 230 entries of 16
bits between them, 20 to 38 each. Each entry is a register behind its own clock gate, so a
write needs no multiplexer in front of the register. Each lane also keeps, for each own
row, the row's factor entry of the current column (12 bits, for its own updates and the
factor bus) and its weight (23 bits), each group behind one clock gate. The one read port of
a lane is a multiplexer over its own entries only.

The controller sends one micro-op a cycle to every lane. A micro-op names a column, a
limit and a count n, and each lane takes its n-th own row at or below the limit, so lanes
skip the rows that have already left the trailing matrix. A lane's pipeline is:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - 1
     - Decode the row, read the entry into a register.
   * - 2
     - Drive the MAC operands.
   * - 3
     - Product: form the update or the two-part scaled factor.
   * - 4
     - Write the entry back and the row's factor register.

A micro-op therefore writes its entry three cycles after reading it, and the schedule below
never reads an entry in those three cycles.

Broadcasts cross the lane row through a register in the controller and a second one beside
each pair of lanes: the reciprocal root of the column, the factor bus carrying L[j][k] to
every lane, and each new weight. The controller reads lanes through multiplexers of their
read registers.

Schedule
--------

Factor columns
~~~~~~~~~~~~~~

A column starts when its root is in the lanes' pair registers. Cycle numbers are micro-op
cycles from the start of column k.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Micro-op
   * - 0 to 2n-1
     - Scale: the high and low halves of each own row below the pivot, n =
       ceil((20 - k) / LANES). The first also writes {h, r} into the diagonal.
   * - from max(2n, 6)
     - Updates, column j = k + 1 to 19 in order, ceil((21 - j) / LANES) micro-ops each, with
       L[j][k] on the factor bus. Row k + 1's factor is in its register at cycle 6, and every
       later row's before its column comes up.
   * - same + 4
     - The first update's diagonal entry (the old pivot) and L[k+1][k] squared on the
       controller's multiplier give the next pivot.
   * - same + 8
     - The next column may start: the reciprocal root takes its normalize, seed, two
       multiply and two correction cycles, and the first scale micro-op of the next column
       uses the root two cycles after it is issued.

A column so takes max(2n, 6) plus the larger of its update micro-ops and 8 cycles. At 8
lanes, columns 0 to 11 are bound by their updates and columns 12 to 18 by the 14-cycle
pivot loop. Column 19 has no updates, and the back substitution starts six cycles into it.

Back substitution
~~~~~~~~~~~~~~~~~

Window m (m = 22 down to 2) starts once W_m is in the lanes, or at once for m = 22 and 21. Its
first two micro-ops take the term L[m][m-2] W_m on one lane, complete the sum for column m - 2,
read that column's root and L[m-1][m-2] for the controller, and load the negated right side
2^16 y_(m-3) into the sum for column m - 3. Two passes follow, the high halves of W and then
the low halves, that add the terms of the known rows m to 19 to the sum for column m - 3,
ceil((20 - m) / LANES) micro-ops each. The lanes sum each pass in their MAC accumulators, and
two cycles after a pass's last multiply the controller adds every lane's accumulator into one
of two carry-save sums, one for each column parity. A window may follow the one before it in
the next cycle.

Step k in the controller takes six cycles from W_(k+1): L[k+1][k] W_(k+1) in two multiplies,
T_k from the carry-save sum, the 12-bit mantissa, the product with the root, and the rounded
and saturated W_k. The sum for column k is ready just in time when window k + 2 started in the
cycle after W_(k+2). A window of more than six micro-ops (two passes of two or more at 8 lanes)
delays the windows behind it, so the later steps wait a cycle or two.

Weight stream
~~~~~~~~~~~~~

Two cycles after W_0 the 20 weights are read from their lanes in index order, shifted and
sent, and done follows the last one.

Cycle counts
~~~~~~~~~~~~

From start to done, measured on the RTL with all snoop words already loaded, for every
case. The budget in the architecture is 400 and 120 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - LANES
     - Factor and forward
     - Back substitution
     - Weights and done
     - Total
   * - 7
     - 455
     - 136
     - 24
     - 615
   * - 8
     - 432
     - 132
     - 24
     - 588
   * - 9
     - 413
     - 130
     - 24
     - 567
   * - 10
     - 399
     - 130
     - 24
     - 553

Each figure holds for every case: the schedule depends on LANES only. Against the
architecture's 520 cycles for a solve, the solver is 95 cycles over at 7 lanes, 68 at 8 and 33
at 10, which the burst budgets absorb (5,869 against 6,200 at 7 lanes, 5,299 against 5,600 at 8
and 4,504 against 4,800 at 10, with both users' solves counted).

Timing
------

One 12x12 multiply sits in each multiply stage, the lanes' in the MAC array and the
controller's in the reciprocal root unit. Every other stage is at most one 40-bit add, the
carry-save merge of the lane accumulators, or a read multiplexer and a small adder. The
longest paths are the scale's combination of its two partial products with the rounding
constant (a 29-bit three-input add) and the new weight's rounding, saturation and compare
with the largest weight so far.

Size
----

A synthesis of the solver alone for the slow corner, with the MAC array outside it, meets
7.14 ns by the synthesis tool's estimate of the layout, with 0.04 to 0.06 ns to spare.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - LANES
     - Cells
     - Registers
     - Clock gates
   * - 7
     - 23,434
     - 6,145
     - 270
   * - 8
     - 24,271
     - 6,271
     - 270
   * - 10
     - 26,065
     - 6,535
     - 270

Of the 24,271 cells at 8 lanes, the lanes take about 15,000, two thirds of them their row
registers (3,680 bits) and read multiplexers, and the controller about 9,300, of which the
reciprocal root unit with its multiplier is about 1,600. This is more than the engine's
estimate allows for the solver, as the architecture counted only the row registers.
