Chachalaca-SRIF plan
====================

Chachalaca-SRIF is the visual-inertial calibration smoother of a camera SoC. It keeps a
square-root information filter over 84 states, five keyframes of 15 states and nine
camera-IMU calibration states, as an upper-triangular factor R with its information vector
z in column 84, so the factor is 85 columns wide. Vision rows are folded into R by Givens
rotations and IMU preintegration blocks by Householder reflections. The oldest keyframe is
marginalized by a move pass, and back-substitution streams out the state increment. The
block is one flat level on ASAP7, closed at 900 MHz at SS, 0.63 V, 100 C with 5% OCV, and
with hold also at FF. This document is the specification. The ports, formats and registers
are in the Chachalaca-SRIF interface note; the unit sections are included at the end.

Units
-----

=======================  ===================  =========================================================
unit                     module               job
=======================  ===================  =========================================================
IMU link                 srif_imu_link        asynchronous FIFO, 160 bits by 4, Gray pointers
IMU preintegration       srif_preint          per sample deltas, bias Jacobians and covariance; per
                                              interval the square-root information and the 15-row block
row ingest               srif_ingest          skid buffer, unpack, zero fill, track records, staging ring
                                              in S0 and S1, the only owner of the staging ports
boundary cell            srif_boundary        squares, reciprocal square root, Givens coefficients,
                                              Householder vector and scale, pivot stepping of the block
                                              fold, reciprocals for the solve
rotation cell x N        srif_rotation_cell   one pipelined 24x24 multiplier and adder, local store of two
                                              staged rows, its own factor bank; rotate, Householder
                                              update, move, clear, load and the solve's bank port
back-substitution        srif_backsub         R d = z from the bottom row, streams d
sequencer                srif_sequencer       command queue, keyframe map, frame order, row loads and the
                                              two rows in flight, block fold, move and solve order, clear
configuration            srif_cfg             AXI4-Lite slave on clk_cfg and the register file on clk_core
wrappers                 srif_sram_256x128,   the only modules that name kit cells or macros
                         srif_sram_256x64,
                         srif_clock_gate,
                         srif_sync,
                         srif_reset_sync
=======================  ===================  =========================================================

``NUM_CELLS`` is 4. Three cells miss the throughput (4,872 cycles a row), and four
already place far above 50,000 cells, so the value stays 4 and the planned size is
corrected instead (section Size).

Numbers
-------

An entry is a 24-bit two's complement mantissa with an 8-bit exponent per row, value
``m * 2^(e - 22)``, so a mantissa in [2^21, 2^22) is a value in [0.5, 1) times 2^e. Every
arithmetic step rounds to nearest with ties towards plus infinity (add half an LSB, shift
right arithmetically) and saturates to +-(2^23 - 1). The exact steps of every unit are in
its section and in ``model/``; the model is the reference for every bit.

Factor banks
------------

Column k of R and z lives in bank ``k mod NUM_CELLS`` and is worked only by the rotation
cell of that bank, so no crossbar is needed. A bank word holds five entries in bits 119:0
(lane l in bits 24l+23:24l) and the row exponent in bits 127:120. Each factor row starts a
new word in every bank, and its entries are packed in increasing column order. For bank b
let ``n_b(j)`` be the number of columns k >= j with k mod 4 = b. Row j then starts at word

    base_b(j) = sum over i < j of ceil(n_b(i) / 5)

and R(j, k) is lane ``idx mod 5`` of word ``base_b(j) + idx div 5``, where idx is the
position of k among the bank's columns >= j. The row exponent is written in every word of
the row. Rows 0 to 83 need 224 words in bank 0 (which holds z) and fewer in the others, so
words 224 to 249 are unused. Back-substitution keeps the increments of a solve in words
250 to 255 (d(k) in bank k mod 4, word 250 + (k div 4) div 4, lane (k div 4) mod 4). The factor banks have no reset; after every core reset the
rotation cells write zero into all 256 words (256 cycles, banks in parallel).

Staging
-------

S0 and S1 (256x128) hold staged rows in a ring of 21 slots of 18 words: slots 0 to 13 at
word 18q of S0 and slots 14 to 20 at word 18(q - 14) of S1. Word 0 of a slot is the row
header, words 1 to 17 hold columns 5(w-1) to 5(w-1)+4 in lanes 0 to 4. S1 words 126 to
245 are reserved for the IMU block and are never given to rows, so a block always has
room whatever the ring holds.

Row header (word 0 of a slot):

========  ================================================
bits      field
========  ================================================
23:0      reserved, 0
30:24     first non-zero column f (0 to 83), or 84 for a zero row with a frame flag
31        frame_start
32        frame_end
48:33     track id
127:120   row exponent
========  ================================================

The IMU block has 15 rows and 40 columns, block column q standing for R column
``15 s + q`` for q < 30 (s is the slot of the newest keyframe before the command) and
``75 + q - 30`` for q >= 30. Column q occupies S1 words 126 + 3q to 128 + 3q, rows 5w to
5w + 4 in lanes 0 to 4 of word 126 + 3q + w, and the block exponent is in bits 127:120 of
every block word.

Fold schedule
-------------

For pivot column j the boundary cell takes R(j,j) and the row's current x(j) and
broadcasts the coefficients and the new diagonal to every cell. The cells rotate the pairs
(R(j,k), x(k)) for k > j in their columns, in increasing k, and the holder of column j
writes the new diagonal, which costs it no multiply. The cell that holds column j+1 rotates it first,
then reads R(j+1, j+1) from its bank and sends both to the boundary cell, which starts the
next pivot. A pivot whose x(j) is zero is skipped: the broadcast carries a skip and no
cell rotates, but the holder of column j+1 still sends its pair. A row's first pivot is
its first non-zero column f; the pivots before it are not visited.

Two rows are in flight, in local-store slots 0 and 1. Cells take packets from the
broadcast in order, so the order of the broadcast alone keeps the fold equal to folding the
rows one at a time, provided this rule holds: **the later row's packet for pivot p is
broadcast only after the earlier row's packet for pivot p + 1, or once the earlier row has
broadcast its last pivot.** The rule makes the holder of column p+1 apply the earlier row's
pivot p+1 before it reads R(p+1, p+1) for the later row. A new row starts with a start
packet that stands for pivot f - 1 under the same rule.

Recurrence budget
~~~~~~~~~~~~~~~~~

From the read of R(j+1, j+1) to the coefficients at every cell, at most 18 cycles, as the
requirements fix it. The boundary's pipeline keeps its share of the budget, 16 cycles from
the intake to the broadcast (array note, section Coefficient pipeline).

The design misses this budget. The rotation puts the row in flight on its own grid, which
needs the size of every entry as the previous rotation left it (array note, section Givens
coefficients), so a pivot pair waits at the boundary's intake until no cell has work of its
slot left. Rotations early in a row take longer than the recurrence, so the wait is often
long. In ``make array-dense`` of the boundary's unit tests (64 dense rows into a full
factor, seed 1) 5,375 of 5,376 pivot pairs took more than 18 cycles, 74 on average and 144
at most, with waits at the intake of up to 127 cycles. The frame still meets its bound,
because the other row in flight keeps the cells busy during the wait (section Throughput).

Throughput
~~~~~~~~~~

A frame is a KEYFRAME command and its steps, the frame's rows, and a solve. The frame
must take under 6.5 ms at 900 MHz, 5,850,000 clk_core cycles, with 1,500 rows:

    frame_cycles = block_cycles + move_cycles + solve_cycles + 1500 row_cycles

Pivot j rotates 84 - j pairs over the cells, and bank 0 also holds z, so cell 0 rotates
924 pairs of a dense row, 3,696 cycles at four cycles a pair. The plan's per-row figure is
3,880 cycles (6.5 ms x 900 MHz / 1,500 rows, less about 30,000 cycles a frame for the IMU
block, the move and the solve). The block fold with row pivoting made the IMU block
longer than that allowance, so the frame is judged by the sum above, and 3,880 stays as
the per-row bound.

The testbench prints each term as a ``FIGURE`` line:

============  ================  ==========================================================
figure        run               counted
============  ================  ==========================================================
row_cycles    workload          the mean over an even number of dense rows after the first
                                two, leaving out the last two, which finish early with
                                nothing behind them (rows finish in pairs, so an odd
                                window would count one pair's gap twice)
block_cycles  imu_block         STATUS bit 2 (block fold), from ``pi_start`` to
                                ``blk_done``: the block program of preintegration and the
                                array's fold of the block, for the block between slots 1
                                and 2
move_cycles   marginalize       STATUS bit 3 (moving), the move of the oldest keyframe's
                                15 states when five are held
solve_cycles  workload          from the SOLVE write to the increment beat with
                                ``inc_tlast``, on a factor of 84 observed states, with
                                ``inc_tready`` high
============  ================  ==========================================================

STATUS is read back to back during a span, one read every 12 clk_core cycles at most, so
block_cycles and move_cycles are exact to within 12 cycles. A span whose bit is already
set at the first read fails the run.

The block fold visits the 39 pivot columns of the two slots and the calibration states,
and each pivot works on the later block columns that every cell holds. Columns go to the
cells by their number modulo four, so the slot pair decides how many later block columns
the busiest cell has at each pivot. Measured with every pivot taken, the block takes
61,152 cycles between slots 0 and 1, 62,148 between 1 and 2, 61,944 between 2 and 3 and
58,848 between 3 and 4, the steady state after a move, and a calibration row dense or
sparse made no difference. The pair 1 and 2 is the longest, so imu_block folds its block
there.

A long RTL run (``make frame``) streams one whole frame of 1,500 dense rows after five
keyframes, with the move, the IMU block and the solve, and measures it end to end.

Internal interfaces
-------------------

All internal signals are in clk_core unless named otherwise. ``rst`` is the synchronous,
active-high core reset from ``srif_reset_sync``; ``cg_force`` forces the unit's clock gates
open (core reset or scan_mode). Every valid has no ready unless one is listed.

Broadcast (boundary to every cell)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  ======================================================================
signal        width  use
============  =====  ======================================================================
bc_valid      1      one packet
bc_op         3      0 rotate, 1 skip, 2 start, 3 hh_vector, 4 hh_update, 5 hh_done
bc_slot       1      local-store slot of the row (rotate, skip, start)
bc_pivot      7      pivot column j (start: f, the column to fetch)
bc_data       120    rotate: cR, sR, cX, sX in lanes 0 to 3, new R(j,j) in lane 4;
                     hh ops: five entries
bc_exp        8      new row exponent of R(j, .) (rotate), block data exponent (hh)
bc_xexp       8      new exponent of the slot's x (rotate), its present one (skip), else 0
bc_xshift     5      left shift of the slot's x entries before the rotation (rotate), else 0
bc_rshift     5      left shift of the entries of R(j, .) before the rotation (rotate), else 0
cell_full     N      a cell's packet queue can take at most one more packet; the boundary
                     stops broadcasting while any bit is set
============  =====  ======================================================================

Pivot pairs (each cell to the boundary)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ================================================================
signal          width  use
==============  =====  ================================================================
pp_valid        1      per cell
pp_slot         1
pp_pivot        7      the column j of the pair
pp_diag         24     R(j, j)
pp_diag_exp     8      row exponent of R(j, .)
pp_x            24     x(j) of the slot's row
pp_x_exp        8      the slot's row exponent
==============  =====  ================================================================

Loads (sequencer to every cell)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ld_valid``, ``ld_slot``, ``ld_col0[6:0]`` (column of lane 0), ``ld_data[119:0]``,
``ld_exp[7:0]``: one staging word of a row; each cell keeps the lanes of its columns.
``ld_first`` marks the first word of a row, which clears the slot's store first.
``ld_col0`` is always a multiple of 5.

Sequencer to array
~~~~~~~~~~~~~~~~~~

==================  =====  ==============================================================
signal              width  use
==================  =====  ==============================================================
row_start           1      sequencer to boundary: start slot ``row_slot`` at pivot
                           ``row_first`` (after its loads are done)
row_slot            1
row_first           7
row_older           1      slot of the earlier row in flight
row_done            2      boundary to sequencer: slot's last packet is done in every cell
blk_start           1      sequencer to boundary: fold the IMU block, newest slot
                           ``blk_slot``
blk_slot            3
blk_done            1      boundary to sequencer
mv_start            1      sequencer to cells and boundary: marginalization move pass
mv_done             N      cells to sequencer, a level until the next mv_start
clr_start           1      sequencer to cells and boundary: clear the bank
clr_done            N      cells to sequencer, a level until the next clr_start
==================  =====  ==============================================================

Staging port (ingest, used by sequencer, boundary, cells and preintegration)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``stg_req``, ``stg_we``, ``stg_mem`` (0 S0, 1 S1), ``stg_addr[7:0]``, ``stg_wdata[127:0]``,
``stg_gnt``; ``stg_rvalid`` and ``stg_rdata[127:0]`` two cycles after a granted read.
The sequencer is the only client of ingest's port and arbitrates its own clients (row
loads, the boundary and cells during the block fold, preintegration's block writes).
Ingest's own row writes take the cycles that the port leaves free. Ring state:
``ring_count[4:0]`` (rows staged), ``ring_head[4:0]`` (oldest slot), ``ring_pop`` (the
sequencer has loaded the head row).

Solve
~~~~~

The cells' bank port: ``ext_valid``, ``ext_we``, ``ext_addr[7:0]``, ``ext_wdata[127:0]``
per cell, ``ext_rdata[127:0]`` two cycles after a read. The boundary's reciprocal:
``rcp_valid``, ``rcp_m[23:0]``, ``rcp_e[7:0]`` in, ``rcp_out_valid``, ``rcp_out_m``,
``rcp_out_e`` out, 1 / R(i,i) as the model's ``reciprocal`` gives it. The sequencer
grants both to back-substitution (``bs_start``, ``bs_apply``, ``bs_done``) only while no
row, block or move is in flight. With SOLVE_APPLY, back-substitution gives the boundary each
factor row's new headroom without z (``bs_size_valid``, ``bs_size_row[6:0]``,
``bs_size_headroom[4:0]``), and the cells give it the size of the rows they write
(``cell_r_size``, 40 bits a cell).

IMU block
~~~~~~~~~

Sequencer to preintegration: ``pi_start``, ``pi_interval[2:0]``; preintegration to
sequencer: ``pi_wr_valid``, ``pi_wr_addr[6:0]`` (0 to 119, added to 126 in S1),
``pi_wr_data[127:0]``, ``pi_wr_ready``, ``pi_done``, ``pi_error`` (interval not closed).

Clocks and resets
-----------------

- ``clk_core`` (900 MHz) clocks everything except the AXI4-Lite slave and the IMU FIFO's
  write side.
- ``clk_cfg`` (450 MHz) is the SoC's divide-by-2 of clk_core with rising edges aligned.
  The AXI4-Lite slave runs on it; the register file is in clk_core. A toggle flop on
  clk_cfg, sampled in clk_core, gives a one-cycle core enable for each clk_cfg cycle, and
  every cfg-to-core strobe is qualified by it. Every core-to-cfg event is held as a level
  until the cfg side takes it.
- ``clk_imu`` (200 MHz) is asynchronous. Samples cross in a four-entry FIFO with Gray
  pointers through ``srif_sync``.
- Each reset is asserted asynchronously at its pin and enters each domain that needs it
  through ``srif_reset_sync``: two asynchronously cleared flops, then two plain flops, so
  that every functional reset, FIFO clear, ready gate and clock-gate force in a running
  domain changes on that domain's clock edge, both when asserted and when released. In
  scan_mode the synchronized resets are held released.

===================  ==========  =====================================================
synchronized reset   clock       from
===================  ==========  =====================================================
rst (core)           clk_core    rst_core_n
imu_rst_core         clk_core    rst_imu_n, clears the FIFO read side
rst (cfg)            clk_cfg     rst_cfg_n
imu_rst              clk_imu     rst_imu_n
core_rst_imu         clk_imu     rst_core_n, clears the FIFO write side
===================  ==========  =====================================================

- Apart from the synchronizers' first two flops, every flop has a synchronous reset or
  none, because ASAP7 has no scan flop with an asynchronous reset.
- Every clock gate is forced open while its domain's reset is asserted, and the core reset
  lasts longer than the deepest gated pipeline (the reset is held for at least 16 cycles
  by the reset synchronizer's release count), so gated flops see their reset.

DFT
---

Full scan with the kit's mux-D scan flops, 44 chains of at most 620 flops, each within one clock domain. The
swap runs after the floorplan and the stitch by location after the first global
placement. Reset synchronizer flops are not scanned. ``scan_mode`` holds the synchronized
resets released and sets every clock gate's test enable. In shift mode all three clock
pins are driven at 100 MHz.

Size
----

The first estimate was about 50,500 cells before scan, tree and repair. Trial synthesis
counted 140,476 cells with 24,689 flops, and run 9 placed 148,334, so the planned size was
corrected to about 150,000 cells as placed (the limits plan 100,000 and allow 1.5 times
that at synthesis). Release 1.1 placed 166,135. The boundary cell (40,305 at synthesis,
eleven multipliers) and the four rotation cells (about 17,100 each) took three quarters.
The counts by unit and the reasons are in the run record "Trial synthesis and the number
of rotation cells".

Release 1.2 recovers area without a change of function or interface. The boundary shares
three multipliers among the products of its pipeline (section Multiplier sharing of the
array note), and both the boundary and the rotation cells run each register group that is
written as one on a clock gate of its own, since ASAP7 has no flop with an enable. The
targets and the results of run 26 are:

==========================  ==============  ==============  =============
item                        target          release 1.2     release 1.1
==========================  ==============  ==============  =============
boundary cell, synthesis    22,000          22,044          40,305
each rotation cell          14,500          13,901 to       16,886 to
                                            14,326          17,364
whole block, synthesis      120,000         111,525         141,825
whole block, placed         135,000         125,601         166,135
==========================  ==============  ==============  =============

The boundary misses its target by 44 cells after three attempts, and stands as an open
item of the project with its best figure. Four rotation cells remain the least that meets
the frame, and the outline follows the new size (section Floorplan).

Unit sections
-------------

.. include:: units/array.rst
.. include:: units/sequencer.rst
.. include:: units/periphery.rst
.. include:: units/preint.rst
.. include:: units/floorplan.rst
