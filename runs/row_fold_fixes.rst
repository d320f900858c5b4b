Row fold exponent and zero-row frame flags
==========================================

Two faults at the ports of the block were mended in the RTL, the model and the notes. Run
29 took the first form of the row fold mend through the whole flow and both sign-off runs,
run 30 mended the ECO's clock leaf that run 29's ECO sign-off failed on, and run 31 is
``make signoff`` of the final RTL, with the headroom of the row in flight. Runs 29 and 31
are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_SIDE_BY_SIDE=1`` from a clean
clone placed beside the locked limits, in an empty build folder, run 31 with
``SIGNOFF_JOBS=6``.

Heavy rows
----------

A frame of 84 dense rows at exponent 0 followed by 10 rows at exponent 16 gave increments
far outside the accuracy bound of the array note (section Accuracy of the increments). The
x exponent of the incoming row never fell, so when a heavy row took over a factor row, the
light remainder x' = c x - s R was rounded on the heavy row's grid and kept only the few
bits above it. Every later pivot of the row carried the loss into the factor.

The x exponent now takes the fit test of the new factor row with the roles of the rows
exchanged, e_x' = min(127, max(fit_c(e_x), fit_s(e_d))), so it falls when c is small
(array note, section Givens coefficients). The boundary forms fit_c in stage S1 beside
fit_s, from a sum registered one stage earlier, and the recurrence keeps its 18 cycles.

This alone left misses. The fit tests take each input row as if it filled its grid, and
rows whose entries shrink well below the grid kept that grid: the heavy rows of
heavy_rows_shrink shrink to entries of 13 to 15 bits within their first three pivots and
then keep their grid for the rest of the fold, and the factor rows they enter take it too,
some with diagonals of 12 bits at their exponent.

The fit tests now take the row in flight up to two bits below its grid, by its headroom
h = min(2, max(0, 20 - L)) for L the bit length of the OR of its magnitudes (array note,
section Givens coefficients). x stays at e_x, so only the exponents and the coefficients cX
and sR change. Every rotation cell keeps two size bits per slot, and a pair waits at the
boundary's intake until no cell has work of its slot left, so that the bits cover the whole
row as the previous rotation left it.

=====================================  =============  =============  ==============
solve (make accuracy)                  release 1.1    x falls        with headroom
=====================================  =============  =============  ==============
heavy_rows                             88 x bound     0.22 x bound   0.036 x bound
heavy_rows_shrink                      55 x bound     7.5 x bound    0.19 x bound
every other solve of the cases         <= 0.40        <= 0.40        <= 0.40
120 random sets of heavy rows (model)  77 miss,       10 miss,       none misses,
                                       up to 1,445 x  up to 10 x     worst 0.19
=====================================  =============  =============  ==============

The sweep folds heavy rows at exponent 8, 12, 16 and 20, 30 random sets each. These model
trials decided the rule:

==================================================================  ================
trial (model only)                                                  worst of the 120
==================================================================  ================
x renormalized to its largest entry before every pivot, one bit of  0.40, but the
headroom                                                            workload case
                                                                    misses 5.5 x
the same from the largest entry 3 or 5 rotations earlier, carried   1.75, 1.80
forward by the fit tests
before a pivot whose x(j) has 19 bits or fewer, at most every 8     2.17
pivots, up to 7 bits
fit tests up to 1, 2 or 3 bits lower before every pivot, three      0.31, 0.19, 0.18
bits of headroom left (the present rule is 2 bits)
==================================================================  ================

With one bit of headroom the sum c x - s R saturated twice in the workload case. Only an
exact size before every pivot meets the bound, and the wait for it costs 86 cycles a row in
the workload case (3,749 to 3,835 against 3,880). ``make frame`` takes 5,819,711 cycles
against 5,850,000.

Zero rows with frame flags
--------------------------

Ingest dropped a row with no non-zero entry in columns 0 to 83 at its last beat, before
its header was written, so the sequencer never saw its frame flags. A zero frame-end row
left its frame open and the next SOLVE waiting for good, and a zero frame-start row left
its KEYFRAME waiting for the next frame. Ingest now stages a zero row that carries a flag
with first column 84 in its header, and the sequencer takes that row's flags without
loading it: a frame-start row runs its KEYFRAME and opens the frame, and a frame-end row
ends it. The row is still counted in DROPPED[31:16] (interface note, section Measurement
rows).

Tests
-----

The sign-off command runs at most twelve bench runs, which the locked cases fill, so
``make extra-cases`` (in CI) runs heavy_rows, heavy_rows_shrink and zero_row_flags on the
same testbench. On the RTL before the mends, heavy_rows fails 18 checks ("increment beat
17: got 00d37a45ff27dfc7 last 0, expected 00dc9b3efe34f1d0") and zero_row_flags ends on
its watchdog after the first SOLVE. All three pass on the final RTL, and ``make
accuracy-bad`` folds heavy_rows with the x exponent of release 1.1 (88 times its bound)
and heavy_rows_shrink without the headroom (7.5 times), and both must fail.

Run 29
------

Run 29 is commit 8b8d009, with the falling x exponent and the zero-row flags but without
the headroom. Synthesis gives 111,210 cells and 22,543 flops (run 27: 111,525 and 22,533). The boundary
has 22,099 cells against its 22,000 (run 27: 22,044), with the second fit test in stage S1,
and ingest and the sequencer 3,042 and 1,715. The layout places 126,029 cells in a design
area of 27,414 um2 (run 27: 125,601 and 27,362). Every own check passed (exit 0).

==========================================  ==============  ==============
sign-off of srif (figures of the command)   run 27          run 29
==========================================  ==============  ==============
verdict                                     FAIL            OPEN
setup at SS                                 +50.4 ps        +49.7 ps
hold at FF                                  +12.3 ps        +12.1 ps
clock pin slew at typical                   61.48 ps        54.9 ps
static IR drop, worse rail                  1.36%           1.22%
power, workload at TT                       62.08 mW        62.31 mW
leakage                                     1.20 mW         1.19 mW
cell area                                   17,342 um2      17,395 um2
line and branch coverage                    98.96, 96.77%   98.7, 96.5%
mutants caught                              25 of 30        25 of 30
RTL bench, 12 runs                          48.5 s          42.1 s
frame by the bench's figures                5,693,332       5,693,332
==========================================  ==============  ==============

The original database gave SIGNOFF OPEN: 27 checks passed and the mutant bar stays open
on the row ``srif*:mutants`` of ``signoff/pending``, with the same five survivors (8, 9, 10,
17 and 23) as run 27. The bench figures did not move (row 3,749, solve 7,072, block 62,340
and move 420 cycles).

The ECO database gave SIGNOFF FAIL on its clock check and the same open mutant bar::

    fail slew/func/TT: 67.99 ps (at most 60), u_ingest.seq_wdata[102]$_DFF_P_/CLK; 2 of 22543 pins over

The leaf clkbuf_leaf_324_clk_core, already a BUFx12f, drives nine ingest registers, nine
rotation cell registers 23 um east and the clock pin of bank 2 about 45 um of wire away.
On the raised capacitance its sinks reached 83.7 ps at SS (88.8 ps at the bank), and the
ECO's resize step cannot size up the largest clock buffer. In the original database the
same leaf reaches 71.4 ps at SS, which passes at typical.

Run 30: the ECO with a split leaf
---------------------------------

The ECO's final stage now splits such a leaf: the slowest sink, and every sink nearer to it
than to the buffer, move to a new BUFx12f at their centre, fed from the leaf's own input.
Here that is the bank's clock pin alone (``clkbuf_split_0``), and the worst register clock
pin comes to 66.5 ps at SS. The bank's clock now arrives earlier, which cost its data
inputs 7.2 ps of setup, so the stage's func setup repair moved after the clock steps. It
resized 24 cells, and the stage ends at +5.4 ps of setup at SS and +12.1 ps of hold at FF on
the raised rules.

Run 30 redid the ECO stages from ``eco_final`` on run 29's build at commit b64b1fd, with
the ECO's views and its own checks (all passed). The sign-off command's clock, slack and
electrical checks then passed on the ECO database (22 of 22, 42 of 42 and 13 of 13 items)::

    PASS  electrical   13 of 13 items passed, 660 s
    PASS  slack        42 of 42 items passed, 662 s
    PASS  clocks       22 of 22 items passed, 1763 s

A whole ECO sign-off of run 30 was started and stopped after 25 minutes, with every check
that had ended passing, to make room for run 31, which takes the same ECO stages.

Run 31
------

Run 31 is commit e75b90e, the final RTL with the headroom. Synthesis gives 112,030 cells
and 22,573 flops: the boundary 22,172 cells against its 22,000, the rotation cells 13,959
to 14,422 against 14,500. The layout places 126,105 cells in a design area of 27,382 um2,
and the flow's final report reads +26.4 ps of setup at SS and +13.4 ps of hold at FF. The
worst register clock pin is 69.5 ps at SS. In the ECO the final stage split one leaf again
(the clock pin of bank 2 at 74.8 ps, on clkbuf_leaf_440_clk_core), and the ECO ends at
+13.9 ps of setup and +13.1 ps of hold on the raised rules, with its worst register clock
pin at 68.5 ps at SS. Every own check passed (exit 0).

.. image:: row_fold_fixes.png
   :width: 480

The routed layout of run 31. The outline, pins and macro places are those of runs 26 to 29.

==========================================  ==============  ==============
sign-off (figures of the command)           run 29          run 31
==========================================  ==============  ==============
verdict, original                           OPEN            OPEN
verdict, ECO                                FAIL (clocks)   OPEN
setup at SS                                 +49.7 ps        +41.1 ps
hold at FF                                  +12.1 ps        +13.2 ps
ECO setup and hold, raised rules            +16.3, +12.0    +26.4, +13.1
clock pin slew at typical                   54.9 ps         50.7 ps
same, ECO                                   67.99 ps        50.9 ps
static IR drop, worse rail                  1.22%           1.15% (ECO 1.19%)
power, workload at TT                       62.31 mW        63.26 mW (ECO 65.86)
leakage                                     1.19 mW         1.19 mW (ECO 1.48)
cell area                                   17,395 um2      17,363 um2
line and branch coverage                    98.7, 96.5%     98.75, 96.56%
mutants caught, all and control             25/30, 18/20    25/30, 19/20
RTL bench, 12 runs                          42.1 s          58.9 s
frame by the bench's figures                5,693,332       5,822,332
==========================================  ==============  ==============

Both databases gave SIGNOFF OPEN, 27 and 28 checks passing, with only the mutant bar open
on the row ``srif*:mutants`` of ``signoff/pending`` and the same five survivors (8, 9, 10,
17 and 23). The control set caught 19 of 20, one more proved equivalent. The bench figures
are row 3,835, solve 7,072, block 62,340 and move 420 cycles, and ``make frame`` on the
same RTL, in a work build, gave 5,819,711 cycles against 5,850,000. The ECO's own SLVT
check reads 16.68% of 150,369 cells (run 29: 3.42% of 137,315), because the ECO's repairs
on this layout took more SLVT cells, and the limit is 25%. The RTL bench took 58.9 s with
both sign-off runs at six jobs side by side, over the 40 s the sign-off command notes.

What was not done
-----------------

- The mutant bar: the locked testbench cannot reach survivors 9, 10, 17 and 23, and the
  tests that would catch them are in ``area_recovery.rst``.
- The boundary misses its 22,000 cells by 172 (``signoff/pending``, ``boundary_cells``).
- The routed balance stage of the original database has the same limit as the ECO had: a
  leaf that is already the largest clock buffer is not split there. In run 29 its worst
  register clock pin was 71.4 ps at SS, over its 70 ps aim, and 54.9 ps at typical in
  sign-off; in run 31 it is 69.5 ps at SS.
- The wait for the size of the row in flight takes 86 of the 131 cycles a row that the
  workload case had under its limit of 3,880, and leaves the frame 30,289 cycles under
  5,850,000 in ``make frame``.
- ``make release`` was not run on run 31.
