Row in flight on its own grid
=============================

Run 32 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_SIDE_BY_SIDE=1
SIGNOFF_JOBS=5`` from a clean clone of 1590ab8 placed beside the locked limits, in an empty
build folder. It takes the row fold of run 31 with the row in flight shifted onto its own
grid at every rotation.

Rows far below their grid
-------------------------

After four empty frames and 84 dense rows at exponent 0, ten dense rows at exponent 20
whose mantissas have only 2 to 8 bits gave increments outside the accuracy bound. The fit
tests let the grid of a row in flight fall by at most two bits a pivot, so such a row kept
a grid 13 or more bits coarser than its entries for many pivots. When it took over a
lighter factor row, x' and the new factor row were rounded on that grid. In the model, six
of eight random sets of such rows missed, by 1.06 to 7.5 times.

Each rotation now shifts the row's x entries left by its full headroom h = max(0, 20 - L)
before the multiplier, and the boundary uses e_x - h in the fit tests and in the sR and cX
shifts. A swap puts the new factor row on that grid too (array note, section Givens
coefficients). Each rotation cell keeps 20 size bits a slot in place of two, and the
broadcast carries the shift in ``bc_xshift``.

=====================================  ==================  ==================
solve (model)                          h at most 2 bits    h in full
=====================================  ==================  ==================
short_mantissas (make accuracy)        1.97 x bound        0.018 x bound
random sets of the same rows           6 of 8 miss,        none of 20 misses,
                                       up to 7.5 x         worst 0.057
heavy_rows, heavy_rows_shrink          0.036, 0.19         0.033, 0.17
every other solve of the cases         <= 0.40             <= 0.40
=====================================  ==================  ==================

On the RTL of run 31 short_mantissas fails 18 checks of the testbench (increment beats 0
to 17), and it passes on the present RTL. A packet trace of the first RTL of this change
against the model showed the first mismatch at row 59, pivot 48, where the rotation cells
had left the shift off the x operand. The shift register of the packet queue had no
driver, which the trace found before any layout run.

The diagonal recurrence
-----------------------

The shift needs the size of every entry of the row as the previous rotation left it, so a
pivot pair waits at the boundary's intake until no cell has work of its slot left, as in
run 31. The boundary's array bench measures the recurrence at the ports, from the diagonal
read to the end of the broadcast cycle:

===================================  ==================  ==================
make (boundary unit tests, seed 1)   array               array-dense
===================================  ==================  ==================
pivot pairs                          872                 5,376
over 18 cycles                       42                  5,375
longest                              101                 144
mean                                 19.8                74.0
longest wait at the intake           84                  127
===================================  ==================  ==================

The requirement of 18 cycles is missed, and the plan lists it (section Recurrence budget).
No rule that follows the row's size at every pivot can have that size within 18 cycles of
the diagonal read, since a cell works up to 21 pairs of a dense row, 84 cycles, for each
rotation. The frame still meets its bound: 3,835 cycles a row by the bench and 5,819,694
cycles for the frame in ``make frame`` on the same RTL in a work build, against 5,850,000.

Run 32
------

Synthesis gives 115,184 cells and 22,788 flops (run 31: 112,030 and 22,573). The boundary
has 22,813 cells against its 22,000 (run 31: 22,172), and the rotation cells 14,608 to
15,110 (run 31: 13,959 to 14,422), from the size bits and the shifter on the x operand. The
layout places 131,077 cells in a design area of 27,853 um2, at 53.7% utilization at the
floorplan, and the flow's final report reads +34.9 ps of setup at SS and +13.0 ps of hold.
The ECO's final stage split one leaf (``clkbuf_leaf_554_clk_core``, BUFx8 to BUFx12f), and
the ECO ends at +5.0 ps of setup and +12.1 ps of hold in the flow's own report on the
raised rules. Every own check passed (exit 0).

.. image:: row_in_flight_grid.png
   :width: 480

The routed layout of run 32. The outline, pins and macro places are those of run 31.

==========================================  ==============  ==============
sign-off (figures of the command)           run 31          run 32
==========================================  ==============  ==============
verdict, original and ECO                   OPEN, OPEN      OPEN, OPEN
setup at SS                                 +41.1 ps        +52.9 ps
hold at FF                                  +13.2 ps        +12.8 ps
ECO setup and hold, raised rules            +26.4, +13.1    +12.6, +12.0
clock pin slew at typical                   50.7 ps         49.3 ps
same, ECO                                   50.9 ps         45.9 ps
static IR drop, worse rail                  1.15%           1.18% (ECO 1.19%)
power, workload at TT                       63.26 mW        63.80 mW (ECO 65.55)
leakage                                     1.19 mW         1.20 mW (ECO 1.26)
cell area                                   17,363 um2      17,834 um2
line and branch coverage                    98.75, 96.56%   98.76, 96.52%
mutants caught, all and control             25/30, 19/20    25/30, 18/20
RTL bench, 12 runs                          58.9 s          under 40 s
frame by the bench's figures                5,822,332       5,822,332
==========================================  ==============  ==============

Both databases gave SIGNOFF OPEN, 27 and 28 checks passing, with only the mutant bar open
on the row ``srif*:mutants`` of ``signoff/pending``, with the same five survivors (8, 9,
10, 17 and 23). The control set caught 18 of 20. The sign-off command printed no note on
the bench time this run. The SLVT share is 2.81% of 131,077 cells and 3.89% of 142,960
after the ECO (own checks). The command's rtl check rests 873 of 69,233 compare points
(957 on the ECO) on 20,000 random cycles, the multipliers' partial products, and passes
with that note, as in run 31. The clk_cfg registers are clocked 11.3 ps after the clk_core
registers at SS and 9.4 ps at FF, within the own bound of 20 ps.

What was not done
-----------------

- The recurrence misses its 18 cycles (above, and ``signoff/pending``, ``recurrence``).
- The mutant bar: the locked testbench cannot reach survivors 9, 10, 17 and 23, and the
  tests that would catch them are in ``area_recovery.rst``.
- The boundary misses its 22,000 cells by 813 (``signoff/pending``, ``boundary_cells``).
- The ECO's setup margin fell from +26.4 to +12.6 ps in sign-off. The cause was not
  looked into.
- ``make release`` was not run on run 32.
