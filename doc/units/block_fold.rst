Block fold with row pivoting
============================

The IMU block is folded by Householder reflections, one pivot column at a time, as the
plan prescribes. The block fold of the array note (section Householder parameters) keeps
all 15 block rows at the one block exponent e_b, forms the denominator from the rounded
diagonal and G in 24 bits. On the bench's IMU block cases the increments then miss the
accuracy bound by 34 to 52 times (run record Increment accuracy against a double-precision
solve). The fold below keeps the reflections and changes the number format of the block
and the schedule of each pivot. Release 1.0 does not contain it: the model and the RTL
still hold the rules of the array note.

Every block row i carries its own exponent e_i, the largest pivot candidate becomes the
factor row, and each reflection is applied twice, once to measure the rows and once to
write them. With these rules the model passes every bench case within its bound
(imu_block 9.7e-5 against 1.8e-2, ``model/block_fold_trials.py 7``). Each of the three main
rules is needed. Without the measuring pass the exchanged rows saturate (imu_block 2.4),
without pivoting the small differences of the block's heavy rows keep one or two bits
(0.63), and with a 24-bit G the update saturates (312).

Number format of the block
--------------------------

- Entries stay 24-bit two's complement mantissas, with 20 fraction bits in the update.
- Each of the 15 block rows has an 8-bit exponent e_i. The boundary loads all 15 from e_b at
  the first pivot and keeps them in registers for the whole fold. From then on the S1
  exponent bits of the block columns and the e_b of the vector packets are stale.
- The S1 word layout of the block columns does not change.

Pivot choice
------------

For pivot p, the candidates are d = R(p,p) at e_d and the block entries b_i at e_i. The
pivot is skipped when every b_i is zero, because d then wins and nothing is reflected. A
non-zero candidate v at exponent e
is ranked by e - s and then by abs(v) 2^s, where s is the left shift that brings abs(v) to
23 bits and -2^23 is read as -(2^23 - 1). The candidate of highest rank wins. d wins a
tie, and between block rows the lowest index wins.

If block row t wins, row t and the factor row p change places for the rest of the fold: d
and b_t are exchanged, e_d and e_t too, and every cell exchanges R(p,k) and B(t,k) as it
reads each later column k. If no block entry of the column is then non-zero, the exchange is
still sent, with every c_i and u_i zero, so that the reflection only renormalizes the new
factor row and the row's information stays in the factor. After a core reset this happens at every
pivot where d is zero and one block row is left.

Reflection
----------

The live rows are those with b_i non-zero after the exchange. Only they enter the sum of
squares and the floor.

- e_rest is the largest e_i of the live rows, and the sum of squares is
  sum rnd_shift(b_i^2, 2 (e_rest - e_i)).
- c_i = coef(b_i, e_i - e_new) for each row.
- The floor of e_new is max(e_d, e_rest), or e_rest when d = 0.
- The denominator n + abs(D) is formed at the root's own exponent e_m = E + 1 - k, not at
  e_new: m = sat24(rnd_shift(U0 T, 24) + rnd_shift(abs(d), e_m - e_d)) (the first term alone
  when d = 0), and (m_inv, e_inv) is its reciprocal. When the floor sets e_new, the rounded
  diagonal keeps only a few bits, and a denominator formed from it tilts the reflection.
- Each u_i is normalized by the bit length W_i of its own b_i, u_i = sat24(rnd_shift(b_i
  m_inv, W_i)), and the vector carries the shift W - W_i for each row, W being the largest
  W_i. With one W for all rows, a light row at a low exponent would leave the heavy rows'
  u_i with a few bits.
- g_shift = min(63, max(0, 44 - W - e_new - e_inv)), as before.

Measuring pass
--------------

Each cell forms, for every later block column k that it holds, the wide values

    w_i(k) = a_i 2^20 - rnd_shift(u_i G(k) 2^h, W - W_i)

exactly (63 bits signed), and keeps for each row the bit length L_i of the largest
abs(w_i(k)). Nothing is written. G(k) is described under Update pass. The cells return
their 15 L_i (6 bits each) to the boundary in a measure packet on the pivot pair path, and
the boundary takes the largest L_i over all cells. For a row with L_i = 0 the shift
delta_i is 0. Otherwise

    delta_i = min(127 - e_i, max(-128 - e_i, max(-20, min(43, L_i - 42))))

so that the largest entry of each row comes back with one bit of headroom. The new
exponents are e_i + delta_i. A row whose shift is cut by the limits of the exponent
saturates, and the cell flags the column in the status, as for h.

Update pass
-----------

The boundary broadcasts a shift packet with the 15 delta_i (7 bits each), t and the
exchange flag. The cells then repeat the same products and write:

- R'(p,k) = sat24(rnd_shift(P + c0 a0, 20)) at e_new, as before,
- B'(i,k) = sat24(rnd_shift(w_i(k), 20 + delta_i)).

G carries an exponent of its own. G(k) = rnd_shift(P + g0 a0, g_shift + h), where h is the
smallest shift that brings abs(G(k)) below 2^23. On the bench's three IMU block cases h
reached 9 and was 0 in 2,189 of 2,212 column updates. The rows' exponents may lie up to 255
apart, so h is an 8-bit field and is not cut.

Cost
----

- Cycles: the measuring pass reads every later column once more and runs the same
  products without writes, and each pivot waits for the measure packets of every cell and
  for the shift packet. The array's part of the block fold grows from about 16,600 cycles
  to about 33,200 plus up to 1,500 for the waits, with four cells and a full factor.
- Frame: the plan splits 6.5 ms as 1,500 rows at 3,880 cycles and 30,000 cycles for the IMU
  block, the move and the solve. With the block fold at 34,700 and the move and solve at
  13,400, the rest of the frame is 48,100 cycles, so rows may take at most 3,868 cycles. The
  bench's dense rows take about 3,780 (6.35 ms a frame). The per-row limit and the per-frame
  allowance both change in the plan and in the bench's assertions.
- Boundary: a pivot search over 16 candidates, 15 exponent registers, an aligner for
  squares at 15 exponents, the maximum over the cells' L_i, and the shift packet.
- Rotation cell: the exchange of one lane per column, a leading-bit count on G with an
  8-bit shift of the product, a 63-bit update sum, 15 bit-length maxima, the measure packet
  and a write shift per row.
- Recurrence: the 18-cycle diagonal recurrence of row folds does not change. The block
  fold is not on it.

Verification
------------

- The accuracy check's listed misses for imu_block, reset_imu and staging_full_keyframe
  are removed. The check then fails if any of them misses.
- The floating-point fold check adds a block whose first pivot candidates are led by a row
  2^17 times heavier than the factor, and must keep R'R + B'B.
- Bench cases: an exchange at the first and at the last block column, an exchange that
  leaves no live row (a fold after core reset), a tie between two block rows, h above 8,
  and a row whose exponent is cut at 127.
