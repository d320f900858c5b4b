Factor row on its own grid
==========================

Run 33 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_SIDE_BY_SIDE=1
SIGNOFF_JOBS=5`` from a clean clone of 67ba159 placed beside the locked limits, in an empty
build folder. It takes the fold of run 32 with factor row j shifted onto its own grid at
every rotation and block fold pivot, as the row in flight already was.

Factor rows far below their grid
--------------------------------

SOLVE_APPLY clears z. A factor row whose z was its largest entry keeps the exponent that z
set, while its other entries can lie 19 bits lower. The fit tests took factor row j at its
stored exponent e_d, so when a row of about the weight of those entries met it, e_new
stayed at fit(e_d) and the new factor row and x' were rounded on the coarse grid. The new
case low_factor_rows shows it: three empty frames, 42 rows over states 0 to 41 with 2 to
8 bit state mantissas and a 21-bit z, SOLVE_APPLY, then 84 dense rows at exponent -10 that
agree exactly with d = 0 on states 0 to 41 and d = n/128 on the rest, and SOLVE. At the
first dense row, pivot 0, the model has d = 1,464 at e_d = -1, a row with nine
bits of headroom, against x(0) = -1,445,984 at -10. Taken at e_d the new diagonal is 3,181
at exponent -1, twelve bits, and taken at e_g = -10 it is 1,628,718.

The boundary now keeps the headroom g = 20 - L of every factor row in a table and takes
e_d - g into the fit tests and the cR and sX shifts. The cells shift R(j,k) left by g
(``bc_rshift``, and bits 84:80 of block vector packet 7), and report the size bits of the
factor row words they write (``cell_r_size``). SOLVE_APPLY measures each row again without
z in the back-substitution, and a marginalization moves the table with the rows (array
note, sections Givens coefficients and Factor row headroom).

The accuracy check's bound took each entry's rounding at the entry's own size, while the
row format rounds every entry of a row at its row's scale. The first solve of
low_factor_rows missed it by 191 times in the model with the factor row at e_d and by 98
times with it at e_g, and no 24-bit row format could meet it. The bound now takes each row's rounding at the row's scale (array
note, section Accuracy of the increments), and the figures below are against it.

=====================================  ==================  ==================
solve (model, make accuracy)           factor row at e_d   factor row at e_g
=====================================  ==================  ==================
low_factor_rows, first solve           0.012 x bound       0.0063 x bound
low_factor_rows, second solve          3.4 x bound         0.0060 x bound
every other solve of the cases         <= 0.043            <= 0.044
=====================================  ==================  ==================

On the RTL of 9eee17d low_factor_rows fails the testbench from increment beat 21 of its
first solve. It passes on the present RTL, and so do the twelve sign-off cases and the
other four extra cases with their increments regenerated from the model.

Recurrence and frame
--------------------

A later row's pair now waits at the intake while the earlier row's record of that factor
row is due. Its packet waits for the earlier row's next pivot under the order rule anyway,
and the figures did not move:

=====================================  ==================  ==================
figure                                 run 32              run 33
=====================================  ==================  ==================
array-dense: pairs over 18 cycles      5,375 of 5,376      5,375 of 5,376
array-dense: longest, mean             144, 74.0           144, 74.0
array-dense: cycles a row              3,833               3,833
bench: row_cycles                      3,835               3,835
make frame, 1,500 rows                 5,819,694           5,819,698
=====================================  ==================  ==================

The recurrence still misses its 18 cycles (``signoff/pending``, ``recurrence``), and does
not grow past the 144 cycles listed there.

Run 33
------

Synthesis gives 120,294 cells and 23,526 flops (run 32: 115,184 and 22,788). The boundary
has 24,494 cells against its 22,000 (run 32: 22,813), from the table of 84 headrooms on
their clock gates, its selects and the record logic. The rotation cells have 15,054 to
15,854 (run 32: 14,608 to 15,110), from the shifter on the R operand and the size bits of
the written words. Utilization at the floorplan is 55.0% of the same outline (run 32:
53.7%), within the floorplan check's 53% +- 3. The flow's final report reads +9.8 ps of
setup at SS, on a rotation cell's multiplier product (run 32: +34.9 ps), and +13.4 ps of
hold. Global routing left 1,075 gcell edges over the adjusted capacity, by 1,105 tracks,
all with free tracks (run 32: 745 edges, 779 tracks). The ECO ends at +5.1 ps of setup and
+12.2 ps of hold in the flow's own report on the raised rules. Every own check passed
(exit 0), with the SLVT share at 3.24% of 135,238 cells and 4.78% of 146,944 after the
ECO.

.. image:: factor_row_grid.png
   :width: 480

The routed layout of run 33. The outline, pins and macro places are those of run 32.

==========================================  ==============  ==============
sign-off (figures of the command)           run 32          run 33
==========================================  ==============  ==============
verdict, original and ECO                   OPEN, OPEN      OPEN, OPEN
setup at SS                                 +52.9 ps        +47.1 ps
hold at FF                                  +12.8 ps        +13.2 ps
ECO setup and hold, raised rules            +12.6, +12.0    +14.7, +12.2
clock pin slew at typical                   49.3 ps         52.7 ps
same, ECO                                   45.9 ps         53.5 ps
static IR drop, worse rail                  1.18%           1.22% (ECO 1.25%)
power, workload at TT                       63.80 mW        64.05 mW (ECO 65.82)
leakage                                     1.20 mW         1.21 mW (ECO 1.28)
cell area                                   17,834 um2      18,414 um2
line and branch coverage                    98.76, 96.52%   98.52, 96.44%
mutants caught, all and control             25/30, 18/20    23/30, 19/20
RTL bench, 12 runs                          under 40 s      49 s (ECO 50 s)
frame by the bench's figures                5,822,332       5,822,332
==========================================  ==============  ==============

Both databases gave SIGNOFF OPEN, 27 and 28 checks passing, with only the mutant bar open
on the row ``srif*:mutants`` of ``signoff/pending``. The draw of mutants follows the RTL,
so it changed: survivors 8, 9, 10, 17 and 23 are those of run 32, and 18 (the skip flag of
slot 1's hold register inverted) and 29 (bit 14 of cell 1's factor row size bits of slot 1
inverted) are new. No case of the locked testbench folds into a factor row far below its
grid. The boundary's ``make negative`` now catches 18 (77 misses) and the cell's ``make
factor-bad`` catches 29 (2,309 errors). The control set caught 19 of 20. The sign-off
command noted that the twelve bench runs took 49 s, over its 40 s, with both runs side by
side at five jobs. The rtl check rests 983 of 71,447 compare points (1,000 on the ECO) on
20,000 random cycles, the multipliers' partial products, and passes with that note, as in
run 32. The clk_cfg registers are clocked 2.1 ps after the clk_core registers at SS and
6.8 ps before them at FF, within the own bound of 20 ps.

The ECO's setup margin in sign-off is +14.7 ps (run 32: +12.6 ps), on a preintegration
path, and the original's is on a back-substitution path. Neither path is in the logic
that this change touched.

What was not done
-----------------

- The recurrence misses its 18 cycles (above, and ``signoff/pending``).
- The mutant bar (``signoff/pending``, ``srif*:mutants``).
- The boundary misses its 22,000 cells by 2,494 (``signoff/pending``, ``boundary_cells``).
- The array bench with the real cells never folds into a factor row below its grid, so
  the cells' R shift is seen only in the cell bench and in low_factor_rows.
- ``make release`` was not run on run 33.
