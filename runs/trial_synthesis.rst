Trial synthesis and the number of rotation cells
================================================

Synthesis of the RTL at commit 3250d6c at SS, at the clk_core period, counted by unit
(``scripts/cell_counts.py`` on the netlist of run 9). The plan's estimate is the first one,
made before any RTL.

======================  ============  =======  ================
unit                    cells         flops    plan's estimate
======================  ============  =======  ================
rotation cells (4)      64,560        13,092   18,000
boundary cell           42,212        5,235    10,000
preintegration          11,698        1,137    7,000
back-substitution       9,572         1,982    3,500
configuration           4,896         1,270    2,000
row ingest              3,072         750      3,000
IMU link                2,522         835      2,000
sequencer               1,745         338      3,500
synchronizers and glue  199           50       1,500
total                   140,476       24,689   50,500
======================  ============  =======  ================

Placed, with scan, taps aside, run 9 has 148,334 cells. Four rotation cells already
exceed the 50,000 cells that the sizing rule aims at, and three cells miss the throughput
(4,872 cycles a dense row against 3,880), so ``NUM_CELLS`` stays 4 and no other count was
synthesized. The planned size is corrected instead of cutting function.

The estimate was low for three reasons:

- The boundary cell holds eleven pipelined 24x24 multipliers, because the 18-cycle
  recurrence leaves no room to share one multiplier between the squares, the Newton step
  and the coefficient products, and two rows in flight need a new pair every cycle at
  times.
- Each rotation cell holds two staged rows (1,072 flops), a packet queue of four (628
  flops), the Householder engine (about 2,600 cells) and the move ring (about 1,100).
- Back-substitution and the register file are wider than planned (80-bit accumulator,
  24-bit registers with their cfg-side hold registers).

The synthesized count stays under the 150,000 that the limits allow (1.5 times the
planned 100,000). The boundary cell is the first place to look for area: time-sharing its
multipliers at one pair every two cycles would keep the recurrence and about halve it.
SLVT is 13.4% of cells at synthesis and 6.7% after placement.
