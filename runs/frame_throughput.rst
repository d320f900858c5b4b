Bench time, frame throughput and marginalization accuracy
=========================================================

These changes came before release 1.1 (run 22) and are in its commit, 1bd5fce. The RTL is
the same as run 21's. Figures are from the RTL bench at 1bd5fce unless a run is named.

Bench time
----------

A ``make signoff`` of 57b6a64 on another host failed gatesim: the final netlists did not
finish imu_block within the command's 20-minute time-out, and the runs after it were not
run. The bench's twelve runs took 54 s there against the 40 s that the command asks for,
and 19 s on this machine. The cause was the IMU traffic of the cases. Preintegration
takes about 19,000 core cycles a sample and 26,000 to close an interval, and imu_block
closed eleven intervals one after the other, reset_imu five with 60,000 idle cycles, and
marginalize two intervals of three samples while the array waited.

The cases now send one or two samples an interval and integrate them while the array
folds rows where they can:

- imu_block keeps one interval of two samples, integrated behind the first two frames,
  and its block fold. Its ten one-sample intervals are gone.
- The interval slots are filled behind zero_pivot's frames instead: five one-sample
  intervals take slots 0 to 4 and a sixth sample opens slot 5, which is what caught
  mutant 19 before (slot 4's closed flag cleared when slot 5 opens). The open slot no
  longer wraps to 0 at the top level, and the verification note lists that.
- reset_imu cuts its burst interval with the reset and closes it with the next sample,
  then drops a sample on the reset edge with one sample in the open interval. The 60,000
  idle cycles became 2,000, because a dropped sample that was integrated after all shows
  in the interval's deltas and length, which the run reads. Its block fold is gone.
- marginalize integrates its one interval while frames 0 to 4 fold and folds its block
  after the move. The block of frame 1 is gone.
- staging_full_keyframe closes its interval with one sample, reset_cfg with two.

=====================  ==================  ==================  ============  ============
run                    core cycles before  core cycles after   RTL s before  RTL s after
=====================  ==================  ==================  ============  ============
workload               97,430              97,430              0.81          0.80
sparse                 13,850              13,850              0.14          0.13
zero_pivot             119,304             241,072             0.97          1.79
imu_block              625,944             141,644             4.97          1.07
marginalize            310,700             155,786             2.76          1.12
solve                  81,906              81,906              0.76          0.56
cfg                    13,768              13,768              0.23          0.12
reset_core             63,724              63,724              0.96          0.53
reset_cfg              93,401              72,893              1.17          0.52
reset_imu              435,584             141,120             4.15          1.30
solve_open_frame       97,842              97,842              0.82          0.78
staging_full_keyframe  222,708             193,114             1.85          1.71
total                  2,176,161           1,314,149           19.6          10.4
=====================  ==================  ==================  ============  ============

The RTL seconds are one run after the other on an idle machine. The sign-off command's
bench check gave ``rtl_simulation_s`` 19.0 before and 11.0 after on this machine, so the
host that took 54 s would take about 31 s.

With the shortened cases the sign-off command's source checks passed: coverage at 98.8%
of lines and 96.6% of branches (98.9% and 96.7% in run 21), and the mutants with the same
draw as run 21, 26 of 30 and 18 of 20 with the same six survivors.
Every mutant that run 21 caught was caught again. The runs are tried in order, so many
are now caught first by another run (mutant 19, for one, by zero_pivot).

Gate-level runs
---------------

The sign-off command runs every run on the synthesized and the final netlist, from three
random starts and from all ones, with a time-out of 20 minutes a run. Run 22 took these
wall times on the final netlists, the slowest of the four starts, in seconds, with the two
sign-off runs side by side at three jobs each:

=====================  ==============  ==============  ==============================
run                    original, s     ECO, s          run 21 original, seed 1 cpu s
=====================  ==============  ==============  ==============================
workload               81.8            88.4            84
sparse                 11.6            10.4            11
zero_pivot             191.1           190.8           97
imu_block              121.6           118.4           679
marginalize            128.1           131.7           291
solve                  58.3            57.7            68
cfg                    10.7            12.7            11
reset_core             51.8            57.3            52
reset_cfg              57.3            57.5            79
reset_imu              118.4           127.6           402
solve_open_frame       73.4            74.7            79
staging_full_keyframe  155.2           154.5           209
=====================  ==============  ==============  ==============================

The longest run, zero_pivot, takes 191 s against the 1,200 s time-out, 6.3 times inside
it. A host 2.8 times slower, as the bench time of 54 s against 19 s suggests for the host
that failed, would take about 535 s, still 2.2 times inside, so no ``patience`` is set.
Gatesim passed 24 of 24 items on both databases in run 22 (5,287 s and 5,813 s against
7,799 s in run 21).

Frame throughput
----------------

The locked limits judge the frame by ``frame_cycles = bench_block_cycles +
bench_move_cycles + bench_solve_cycles + 1500 * bench_row_cycles``, at most 5,850,000
(6.5 ms at 900 MHz). The plan's section Throughput says where each count starts and
ends. The bench prints the three new figures from existing runs:

=============  ============  =========  ===============================================
figure         run           cycles     counted
=============  ============  =========  ===============================================
row_cycles     workload      3,748      mean over dense rows 3 to 12
block_cycles   imu_block     62,148     STATUS block-fold bit, block between slots 1, 2
move_cycles    marginalize   420        STATUS moving bit, the oldest keyframe moved out
solve_cycles   workload      7,072      SOLVE write to the beat with inc_tlast
frame_cycles   formula       5,691,640  limit 5,850,000 (6.324 ms)
=============  ============  =========  ===============================================

The block fold does not depend on the data in these cases, but it does depend on the
slot pair, because the block columns go to the cells by their number modulo four.
``make block-slots`` times the block between every pair of neighbouring slots::

    block_0_1_dense block_cycles 61152
    block_0_1_sparse block_cycles 61152
    block_1_2_dense block_cycles 62148
    block_1_2_sparse block_cycles 62148
    block_2_3_dense block_cycles 61944
    block_2_3_sparse block_cycles 61944
    block_3_4_dense block_cycles 58848
    block_3_4_sparse block_cycles 58848

imu_block therefore folds its block between slots 1 and 2. About 23,800 cycles of each
block are preintegration's block program, and the rest is the array's fold. The frame's
own block, after the move, is between slots 3 and 4. STATUS is read every 12 cycles at
most during a span, so block_cycles and move_cycles are exact to 12 cycles. A span whose
bit is already set at the first read fails, which was seen once on an edited imu_block
script that waited 2,000 cycles before the span (``BENCH FAIL ... STATUS bit 2 already
set at the first read``).

``make frame`` streams one whole frame in the RTL bench: five keyframes held, a KEYFRAME
that moves the oldest out and folds the IMU block of a closed interval, 1,500 dense rows
at full rate, and the solve::

    keyframe to first row folded        66,828
    rows after the first             5,614,884  (3,746 a row)
    solve                                7,054
    keyframe write to last beat      5,688,766  (6.320 ms at 1.111 ns)
    PASS frame: 5,688,766 cycles, 161,234 under the limit of 5,850,000

The run took 3 min 40 s. The measured frame is 2,874 cycles shorter than the formula,
because its block is the steady state's (slots 3 and 4, 58,848) and not the longest.

The plan's per-row figure of 3,880 cycles stays as the bound on row_cycles. With the
frame goal in the limits, the pending row that said the per-row limit misstates the frame
is gone.

Marginalization accuracy
------------------------

The marginalize case observed only five of each keyframe's 15 states with priors, and two
states were left with a diagonal below 10^-12 of their column, so the double-precision
reference was undecided and the accuracy check listed both solves as misses. Its frames
now carry a prior on every state, and ``make accuracy`` judges both solves: 1.78e-4
against a bound of 0.0315 (0.0057 of it). The listed misses and the pending row are gone,
and no solve of any case is listed.

ECO SLVT share
--------------

``make check-slvt-eco`` runs the share check on the ECO's layout, and
``check-slvt-eco-bad`` on a copy with 30% of its cells renamed to SLVT, which it must
refuse. Both are own checks of ``make signoff``. On run 21b's ECO database::

    PASS SLVT share 3.20% of 180501 standard cells, limit 25.0%
    FAIL SLVT share 30.00% of 180501 standard cells, limit 25.0%
