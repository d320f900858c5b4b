Increment accuracy against a double-precision solve
===================================================

The IMU block case streamed increments that differed from a double-precision solve of the
same rows by 0.75, against a largest increment of 0.48. We added the accuracy check of the
array note (section Accuracy of the increments, ``make accuracy``) and ran it on the model
at commit 533364f, which matches the RTL bit for bit on every bench case.

Result on the frozen arithmetic
-------------------------------

Every solve without an IMU block passes at 0.4 of its bound or less. The three cases that
fold a block miss by 34 to 52 times, and the marginalization case leaves the reference
itself undecided (two observed states with a double-precision diagonal below 10^-12 of its
column), so no figure there can be judged.

::

    case                   solve    max |d|      error      bound    ratio
    imu_block                  0      0.483      0.748     0.0182     41.2  listed: miss
    reset_imu                  0      0.426      0.773     0.0148     52.3  listed: miss
    staging_full_keyframe      0      0.494        1.3     0.0384     33.9  listed: miss
    workload                   0       1.22   8.28e-06   0.000888  0.00933  pass
    solve_open_frame           2      0.034    1.1e-06   2.77e-06    0.398  pass

The check fails with ``--no-listed-misses`` on imu_block, and on the workload case when one
increment is moved by 2^14 LSB (``make accuracy-bad``).

Cause
-----

In the imu_block case the rotation rows of the block weigh about 2^17 against priors of 2
on the first keyframe. After the pivots of the first keyframe, the block entries of the
second keyframe's columns are differences of terms near 2^17 that come out near 2. The
block fold keeps every block entry at the block exponent (23 here), so those entries keep
one or two bits, and the second keyframe's factor rows come out at exponent 23 with
diagonal mantissas of 1 and 2. The x exponent of a row fold never falls either, so a row
in flight loses the same bits.

Attempts
--------

All were made on the model, with the check on every case. Attempts 1 to 6 are bit-exact
rules that the RTL could take, and ``model/block_fold_trials.py ATTEMPT`` reruns each of
them (the figures below are from that script at the commit that added attempt 6). The
emulation row is a floating-point emulation of attempt 5, made once outside the
repository, which showed what a Householder fold can reach at all.

============================================  ================  ===========  ========
attempt                                       imu_block error   ratio        cases
============================================  ================  ===========  ========
frozen arithmetic                             0.748             41.2         3 miss
1. row exponent of the block pivot from the   0.748             41.2         3 miss
   fit of its inputs, not floored at e_b
2. block rows folded as rows (Givens), each   0.296             16.3         3 miss
   at its own exponent
3. as 2, and the x exponent may fall to the   1.7e-4            0.0093       all pass
   larger fit of its two input rows
4. Householder with row pivoting: the block   359               2.0e4        3 miss
   row with the largest pivot entry changes
   places with the factor row, which then
   keeps its own exponent in the block
5. as 4, and every block row takes the        312               1.7e4        3 miss
   exponent of its largest updated entry
   after each pivot (a measuring pass)
emulation of 5 with unbounded mantissas       2.0e-4            0.011        all pass
6. as 5, and G carries an exponent of its     1.2e-4            0.0068       all pass
   own (the product u_i G is shifted by it)
6a. as 6 without the measuring pass           2.41              133          3 miss
6b. as 6 without row pivoting                 0.632             34.8         3 miss
7. as 6, with the denominator at the root's   9.7e-5            0.0053       all pass
   own exponent and u_i normalized row by
   row (after the review)
============================================  ================  ===========  ========

Attempt 1 changes nothing, because the precision is already gone in the block entries.
Attempt 2 removes the block exponent but not the x exponent rule, so the rows of the block
lose the bits in flight. Attempt 3 passes every case that the reference decides
(reset_imu 3.3e-4 at ratio 0.022, staging_full_keyframe 9.4e-4 at 0.025).

Attempts 4 and 5 keep the Householder updates. Row pivoting removes the cancellation, as
the emulation shows, but the exchanged factor row then takes in the heavy row's entries,
scaled by its old diagonal over the new pivot. Where the heavy row's entries exceed its
pivot entry by up to 2^10, as in the position rows of this block, the row grows by that
much and saturates at its own exponent (4). Renormalizing the rows after each pivot (5)
moves the limit to G, the 24-bit scaled g of the rank-one update, which saturates once g
exceeds n + |D| by about four. A fixed-point Householder fold therefore needs row
pivoting, block row exponents that rise and fall, and a G with an exponent of its own or
wider update multipliers.

Attempt 6 keeps the reflections and passes every case that the reference decides
(reset_imu 1.8e-4 at ratio 0.012, staging_full_keyframe 6.0e-4 at 0.016), and every other
solve keeps its figure. G needed a shift of at most 9 bits there, and none in 2,189 of the
2,212 column updates of the three block cases. Attempts 6a and 6b show that each of its
rules is needed.

The review of these rules (Chachalaca-SRIF design review, section Review of the block fold
with row pivoting) found that the denominator was still formed from the rounded diagonal
and that one W for all rows leaves the heavy rows' u_i with a few bits beside a light
exchanged row. Attempt 7 fixes both and brings imu_block to 9.7e-5, reset_imu to 1.4e-4
(ratio 0.0097) and staging_full_keyframe to 5.9e-4 (0.015).

Fix in the RTL
--------------

Attempt 3 replaces the Householder updates of the block fold, which the plan prescribes,
with Givens rotations of the block rows, so it was not taken. Attempt 7 keeps them. Its
rules stand in the note Block fold with row pivoting, which had the design review of a
changed architecture and was fixed after it, and commit abf5acd put them into the model's
main path and the RTL after release 1.0.

The first RTL with these rules, a pipelined 64-bit update path in each cell and four
copies of the measure packets in the boundary, matched the model but synthesized to
163,544 cells and 29,314 flops. That is over the 150,000 cells that the limits allow, and
its floorplan utilization was 58.6%. We rebuilt both units to share their datapaths over
more cycles. The cells form G and h once a column in their existing adder and work one
row every two cycles through one 64-bit shifter and a 65-bit adder. The boundary runs the
pivot candidates through its pipeline's first stage and takes the cells' measure packets
as held levels, one row a cycle, with no copy.

::

    synthesis of the whole block     cells     flops
    release 1.0                      140,200   24,613
    first RTL of the fix             163,544   29,314
    commit abf5acd                   141,825   25,487

On abf5acd ``make accuracy`` passes with no IMU block miss, and the bench holds the RTL to
the model bit for bit on every case (top-level bench 17 of 17 items, the cell, boundary
and array benches, both simulators). The block fold of 39 pivots takes 38,400 to 41,500
cycles in the array bench, against 16,600 before. The flow through placement gives 53.6%
utilization at the floorplan, and the clk_core scan chains grew to 601 flops, so the
chain limit rose to 620.

::

    case                   solve    max |d|      error      bound    ratio
    imu_block                  0      0.483   9.65e-05     0.0182  0.00531  pass
    reset_imu                  0      0.426   0.000144     0.0148  0.00974  pass
    staging_full_keyframe      0      0.494    0.00059     0.0384   0.0154  pass

What is open
------------

No whole sign-off run has taken this RTL. The marginalization case needs a reference that
resolves its near-unobserved states before its figure means anything (``signoff/pending``,
``marginalize_accuracy``). The update term's limit of 2^62 - 1 was reached on no bench at
the time. Since commit 09ad124 the cell bench reaches it in both signs with packets given
directly, and fails on a limit lowered by 2^20 (array note, section Testbench).
