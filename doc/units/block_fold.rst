Block fold with row pivoting
============================

The IMU block is folded by Householder reflections, one pivot column at a time, as the
plan prescribes. The block fold of the array note (section Householder parameters) keeps
all 15 block rows at the one block exponent e_b, forms the denominator from the rounded
diagonal and G in 24 bits. On the bench's IMU block cases the increments then missed the
accuracy bound of the time, which took each entry's rounding at the entry's own size, by 34
to 52 times (run record Increment accuracy against a double-precision solve). The fold below keeps the reflections and changes the number format of the block
and the schedule of each pivot. Release 1.0 does not contain it. The model, the RTL and the
array note (sections Householder parameters and Block fold) hold these rules after it.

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
  sum rnd_shift(b_i^2, min(63, 2 (e_rest - e_i))).
- After the exchange d is never zero, because a zero d loses to any non-zero entry.
- c_i = coef(b_i, e_i - e_new) for each row.
- The floor of e_new is max(e_d, e_rest), or e_d when no row is live.
- The denominator n + abs(D) is formed at the root's own exponent e_m = sat_exp(E + 1 - k),
  not at e_new: m = sat24(root + rnd_shift(abs(d), e_m - e_d)), where root is the diagonal
  at e_m (rnd_shift(U0 T, 24) unless e_m is cut), and (m_inv, e_inv) is its reciprocal. When the floor sets e_new, the rounded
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

exactly, the second term limited to +-(2^62 - 1), and keeps for each row the bit length
L_i of the largest abs(w_i(k)). Nothing is written. G(k) is described under Update pass.
The cells return their 15 L_i (6 bits each) to the boundary in a measure packet, and the
boundary takes the largest L_i over all cells. For a row with L_i = 0 the shift
delta_i is 0. Otherwise

    delta_i = min(127 - e_i, max(-128 - e_i, max(-20, min(43, L_i - 42))))

so that the largest entry of each row comes back with one bit of headroom. The new
exponents are e_i + delta_i. A row whose shift is cut by the limits of the exponent
saturates, and the boundary raises ``blk_cut``, which ERROR[5] keeps.

Update pass
-----------

The boundary broadcasts the hh_update packet with the 15 delta_i (section Packets). The
cells then repeat the same products and write:

- R'(p,k) = sat24(rnd_shift(P + c0 a0, 20)) at e_new, as before,
- B'(i,k) = sat24(rnd_shift(w_i(k), 20 + delta_i)).

G carries an exponent of its own. G(k) = rnd_shift(P + g0 a0, g_shift + h), where h is the
smallest shift that brings abs(G(k)) below 2^23. On the bench's three IMU block cases h
reached 9 and was 0 in 2,189 of 2,212 column updates. h is not cut. It is at most 28,
because P + g0 a0 is below 2^51.

Packets
-------

The broadcast keeps its fields. Block packets carry ``bc_slot`` = 0 and ``bc_xexp`` = 0.

===========  ======  ===================  ===================================================
op           code    bc_pivot             bc_data, bc_exp
===========  ======  ===================  ===================================================
start        2       p                    0, 0
hh_vector    3       packet n, 0 to 7     packets 0 to 6: vector entries 5n to 5n + 4 in lanes
                                          0 to 4; packet 7: the shape field; bc_exp 0
hh_update    4       p                    bits 89:0 the shift field, bits 119:96 the new
                                          R(p,p); the new row exponent
hh_done      5       0                    0, 0
hh_measure   6       p                    0, the new row exponent
===========  ======  ===================  ===================================================

The vector of packets 0 to 6 is [c0, c_0 .. c_14, g0, u_0 .. u_14, g_shift, 0, 0] as
before. The shape field holds W - W_i for row i in bits 5i + 4 to 5i, the exchanged row t
in bits 78 to 75 and the exchange flag in bit 79. The shift field holds delta_i + 20 for
row i in bits 6i + 5 to 6i, which is 0 to 41. A cell loads its row fields from bits 89:0
of the hh_measure and hh_update packets, so the zero data of hh_measure clears the maxima.
Both packets stay in the cell's queue for their whole pass.

Every cell answers each hh_measure packet with exactly one measure packet. It raises
``ms_valid`` at the end of the measuring pass and drives ``ms_length`` from its row maxima,
which hold L_i in bits 6i + 5 to 6i. Both stay as they are until the cell takes the
hh_update packet, when ``ms_valid`` falls. A cell without a block column after p answers
at once with zeros. The boundary waits until every ``ms_valid`` is high, then takes the
largest L_i over the cells one row a cycle, steps that row's exponent and sends the
hh_update after the last row. It holds the next hh_measure back until every ``ms_valid``
has fallen. A cell takes a block packet only after it has finished the pivot before, so
the measure packet of pivot p always follows the update pass of pivot p - 1.

Per pivot the boundary sends packets 0 to 7, hh_measure and hh_update. The holder of the
next pivot column sends that column's pivot pair unasked after the S1 writes of the update
pass, as before.

Widths
------

- P, c0 a0 + P and g0 a0 + P are below 2^51 and are kept exactly.
- G needs no saturation. h is at most 28, because G(k) exceeds 2^23 only while g_shift +
  h < 28.
- The update term rnd_shift(u_i G 2^h, W - W_i) is limited to +-(2^62 - 1), so w_i fits
  64 bits and L_i is at most 63. The bench's consistent folds do not reach the limit, so the
  cell bench adds a block fold with packets given directly whose update terms pass it in
  both signs (array note, section Testbench), and the bench is seen to fail with the limit
  lowered by 2^20 (``make limit-bad``). With L_i at most 63, delta_i lies in -20 to 21.
- The write shift 20 + delta_i is 0 to 41.
- The root exponent is e_m = sat_exp(E + 1 - k), and the shift of abs(d) to it, e_m - e_d, can
  be negative (a left shift of up to 21 bits, for a d with leading zeros).
- The boundary raises ``blk_cut`` for one cycle when a row shift is cut by the exponent
  range, and ERROR[5] keeps it.

Cost
----

The figures are from the array bench (boundary, four cells and their banks) and from a
synthesis of the whole block.

- Cycles: the measuring pass reads every later column once more and runs the same
  products without writes, and the cells work one row every two cycles through their
  adder. A block of 39 pivots takes 38,400 to 41,500 cycles against about 16,600 before.
  The boundary takes 98 to 117 cycles from a pivot pair to the hh_measure packet and 18 to
  22 from the last measure packet to the hh_update.
- Frame: the plan split 6.5 ms as 1,500 rows at 3,880 cycles and 30,000 cycles for the IMU
  block, the move and the solve. The block now takes 62,148 cycles between slots 1 and 2
  with preintegration's block program, so the frame is judged as a whole (Chachalaca-SRIF
  plan, section Throughput): 62,148 + 420 + 7,072 + 1,500 x 3,748 = 5,691,640 cycles,
  6.32 ms, against 5,850,000.
- Boundary: 40,305 cells and 5,424 flops against 41,781 and 5,231 before. The pivot search
  runs the 16 candidates through stage A one a cycle. Squares, denominator and u_i share
  the block fold's multiplier with a rounding shift for each product. The row step runs one
  row a cycle from the cells' measure packets, with no copy of them.
- Rotation cell: 16,886 to 17,364 cells and 3,419 to 3,491 flops against 16,035 to 16,551
  and 3,249 to 3,321 before. G and h are formed once a column in the existing adder, the
  rows go through one 64-bit shifter and a 65-bit adder, and 15 six-bit row fields hold the
  maxima in the measuring pass and the shifts in the update pass. Six clock gates hold the
  new registers.
- Whole block: 141,825 cells and 25,487 flops at synthesis against 140,200 and 24,613
  before.
- Recurrence: the block fold is not on the diagonal recurrence of row folds, and leaves it
  as it is.

Verification
------------

- The accuracy check's listed misses for imu_block, reset_imu and staging_full_keyframe
  are removed. The check then fails if any of them misses.
- The floating-point fold check adds a block whose first pivot candidates are led by a row
  2^17 times heavier than the factor, and must keep R'R + B'B.
- Bench cases: an exchange at the first and at the last block column, an exchange that
  leaves no live row (a fold after core reset), a tie between two block rows, h above 8,
  and a row whose exponent is cut at 127.
