Block fold with row pivoting
============================

The IMU block is folded by Householder reflections, one pivot column at a time, as the
plan prescribes. The block fold of the array note (section Householder parameters) keeps
all 15 block rows at the one block exponent e_b and forms G in 24 bits. On the bench's IMU
block cases the increments then miss the accuracy bound by 34 to 52 times (run record
Increment accuracy against a double-precision solve). The fold below keeps the reflections
and changes three rules. It is accepted for the model and the RTL once its review is
closed. Release 1.0 does not contain it: the model and the RTL still hold the rules of the
array note.

Every block row i carries its own exponent e_i, the largest pivot candidate becomes the
factor row, and each reflection is applied twice, once to measure the rows and once to
write them. With these rules the model passes every bench case within its bound
(imu_block 1.2e-4 against 1.8e-2). Each rule is needed. Without the measuring pass the
exchanged rows saturate (imu_block 2.4), and without pivoting the small differences of the
block's heavy rows keep one or two bits (imu_block 0.63).

Number format of the block
--------------------------

- Entries stay 24-bit two's complement mantissas with 20 fraction bits in the update.
- Each of the 15 block rows has an 8-bit exponent e_i. The preintegration unit writes the
  block with e_i = e_b for every row.
- The 15 exponents are held in the boundary cell for the whole fold. The S1 word layout of
  the block columns does not change.

Pivot choice
------------

For pivot p, the candidates are d = R(p,p) at e_d and the block entries b_i at e_i. A
non-zero candidate v at exponent e is ranked by e - s and then by abs(v) 2^s, where s is
the left shift that brings abs(v) to 23 bits. The candidate of highest rank wins, and d
wins a tie. If block row t wins, row t and the factor row p change places for the rest of
the fold: d and b_t are exchanged, e_d and e_t too, and every cell exchanges R(p,k) and
B(t,k) as it reads each later column k.

Reflection
----------

The parameters follow the array note (section Householder parameters), with the aligned
sum taken over rows at different exponents:

- e_rest is the largest e_i of the live rows, and the sum of squares is
  sum rnd_shift(b_i^2, 2 (e_rest - e_i)).
- c_i = coef(b_i, e_i - e_new) for each row.
- The floor of e_new is max(e_d, e_rest), or e_rest when d = 0.

Measuring pass
--------------

Each cell forms, for every later block column k that it holds, the wide values
w_i(k) = a_i 2^20 - u_i G(k) exactly, and keeps for each row the bit length L_i of the
largest abs(w_i(k)). Nothing is written. The boundary takes the largest L_i over all cells
and sets the row's shift

    delta_i = min(127 - e_i, max(-128 - e_i, max(-20, min(43, L_i - 42))))

so that the largest entry of each row comes back with one bit of headroom. A row whose
later entries are all zero keeps its exponent. The new exponents are e_i + delta_i.

Update pass
-----------

The cells then repeat the same products and write:

- R'(p,k) = sat24(rnd_shift(P + c0 a0, 20)) at e_new, as before,
- B'(i,k) = sat24(rnd_shift(w_i(k), 20 + delta_i)).

G carries an exponent of its own. G(k) = rnd_shift(P + g0 a0, g_shift + h), where h is the
smallest shift that brings abs(G(k)) below 2^23, and the product u_i G is shifted left by h
before the subtraction. On the bench's three IMU block cases h reached 9 and was 0 in 2,189
of 2,212 column updates. A cell saturates h at 15 and flags the column in the status.

Cost
----

- Cycles: the measuring pass reads every later column once more and runs the same
  products without writes, so the array's part of the block fold grows from about 16,600
  to about 33,200 cycles with four cells and a full factor. The plan's 30,000 cycles a
  frame for the IMU block, the move and the solve is then exceeded by the fold alone. The
  frame still fits in 6.5 ms, because the bench's dense rows take about 3,780 cycles against
  the 3,880 that the plan allows (100 cycles a row, 150,000 a frame of 1,500 rows), but the
  per-row limit can no longer be derived from the 30,000-cycle allowance alone.
- Boundary: a pivot search over 16 candidates, 15 exponent registers, an aligner for
  squares at 15 exponents, and a maximum over the cells' L_i.
- Rotation cell: the exchange of one lane per column, a leading-bit count on G with a
  shift of the product, 15 bit-length maxima, and a write shift per row.
- Recurrence: the 18-cycle diagonal recurrence of row folds does not change. The block
  fold is not on it.

Verification
------------

- The accuracy check's listed misses for imu_block, reset_imu and staging_full_keyframe
  are removed. The check then fails if any of them misses.
- The floating-point fold check adds a block whose first pivot candidates are led by a row
  2^17 times heavier than the factor, and must keep R'R + B'B.
- Bench cases with a pivot exchange at the first and the last block column, and one with h
  above 8.
