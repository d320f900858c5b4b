Rotation cell
-------------

Each factor bank has its own rotation cell (``srif_rotation_cell``, parameters
``NUM_CELLS`` and ``CELL``). Cell c holds the columns k with k mod N = c, where N is
``NUM_CELLS``, and works only on its own bank (``u_bank``). We number the columns of a
cell by their store index m = (k - c) / N, so cell 0 has m = 0 to 21 and the other cells
m = 0 to 20 at N = 4. Store indices are five bits wide, so N must be at least 3, and the
block fold keeps its 33-entry vector in the two store slots, so N must be at most 5.

Row j of the bank holds the cell's columns k >= j, from store index m0(j) (the number of
the cell's columns below j) up to the last one. Lane l of word w of the row is store index
m0(j) + 5w + l, and lanes past the cell's last column are zero. The cell builds base_b(j),
m0(j) and the word count of every row into constant tables at elaboration.

Ports
~~~~~

===================  =====  ===========================================================
port                 width  use
===================  =====  ===========================================================
bc_*, cell_full      1-120  broadcast in, queue almost full out (section Broadcast)
pp_*                 1-24   pivot pair out (section Pivot pairs)
ld_*                 1-120  row loads in (section Loads)
cell_slot_busy       2      packets of a slot queued or in progress, registered
cell_idle            1      nothing queued, in progress, clearing or moving, registered
clr_start, clr_done  1      bank clear
mv_start, mv_done    1      move pass
mv_out_valid         1      ring word valid
mv_out_col           7      destination column of lane 0 of the ring word
mv_out_data          128    ring word (the cell's bank word register)
mv_in_*              1-128  ring input from cell (c + 15) mod N
blk_slot             3      newest keyframe slot s of the block fold (sequencer)
cell_stg_*           1-128  staging client for block columns in S1
ext_*                1-128  bank port for the solve, ``ext_rdata`` two cycles after a read
===================  =====  ===========================================================

``clr_done`` and ``mv_done`` are levels. They fall at the next start pulse and at reset.
``cell_slot_busy[s]`` covers the packets of slot s in the queue or on the broadcast, its
words and pairs in flight, its pending bank writes and its pivot pair, so the other slot's
work never holds it up.

Packet queue
~~~~~~~~~~~~

Broadcast packets enter a four-entry queue and are worked strictly in order. The table
lookups for the packet's row are done on entry. ``cell_full`` is a register that is set
when the queue will hold three or more packets in the next cycle. A boundary that decides
on ``cell_full`` one cycle ahead of its registered broadcast can still send one more packet,
and the fourth entry takes it.

Two sequencers work the queue. The word sequencer takes packets in order and issues the
bank reads of each row word, the pivot pairs of skip and start packets, and the Householder
packets. The lane sequencer takes the words that come back and issues one pair every four
cycles into the arithmetic pipeline. A packet leaves the queue once its last pair has
started, since its coefficients are read from the queue entry.

Rotate
~~~~~~

For a rotate packet at pivot j the cell works every word of row j, with the pairs
(R(j,k), x(k)) for its columns k > j in increasing k. One multiplier and one adder form,
with ``COEF_FRAC`` = 20 (section Arithmetic):

- x'(k) = sat24(rnd_shift(cX x - sX R, 20)), at the new x exponent ``bc_xexp``,
- R'(j,k) = sat24(rnd_shift(cR R + sR x, 20)), at the new exponent ``bc_exp``.

R and x are read as operands with the rule that the code -2^23 stands for -(2^23 - 1).
The products are exact, the sum of two products is exact, and rnd_shift adds 2^19 and
shifts right arithmetically. Saturation gives +-(2^23 - 1).

A pair takes four multiplier cycles. Phase 0 multiplies cX by x from the local store,
phase 1 sX by -R, phase 2 cR by R and phase 3 sR by x. The 24x24 multiplier is split at
bit 12 of its second operand into two 24x12 products in its first stage, which are added
in the second. With phase 0 of a pair in cycle t:

===========  ==========================================================
cycle        step
===========  ==========================================================
t            operands of phase 0 into the multiplier input registers
t+3          product of phase 0 registered
t+4          x sum registered (products of phases 0 and 1 plus 2^19)
t+5          x'(k) rounded, saturated and written to the store
t+6          R sum registered
t+7          R'(j,k) written into the output word
===========  ==========================================================

A word is written back once its last lane is in. Every word of row j is written with
``bc_exp`` in bits 127:120, so the row exponent is the same in all its words. The holder
of column j writes ``bc_data`` lane 4 as the new diagonal into lane 0 of word 0 and sets
x(j) to zero, without a multiply. Where row j has only the diagonal in this bank, the word
is written without a read.

Every cell sets the slot's x exponent to ``bc_xexp`` when a rotate packet of that slot
enters its queue, whether or not it holds columns of the row. The packet rotates every x
entry k > j of the slot, so all of them move to the new exponent together, and x(j) is
zero. The next packet of the slot is broadcast only after the pivot pair of this one, so
the early update never relabels entries that a pair in flight still reports.

A skip packet rotates nothing and writes nothing.

Pivot pairs
~~~~~~~~~~~

The holder of column j+1 (for j <= 82) sends the pair for pivot j+1 with every rotate or
skip packet (s, j). For a rotate packet, column j+1 is the cell's first pair. Its R(j+1,j+1)
is read from the bank at cycle t+4, the read data goes straight into ``pp_diag``, and x'(j+1)
comes from the rounding stage at t+5, so ``pp_valid`` is high at t+6. The recurrence budget
starts at that read. For a skip packet, and for a start packet at the holder of
its pivot column, x comes straight from the store and the bank read is issued at once.

``pp_x`` and ``pp_diag`` are the stored codes, not read through the -2^23 rule.
``pp_diag_exp`` is bits 127:120 of the word read, and ``pp_x_exp`` is the slot's x
exponent, set by its last load and by every rotate packet of the slot since. A cell has one
pair in flight, and the pairs of a cell leave in packet order.

Ordering and hazards
~~~~~~~~~~~~~~~~~~~~

The bank has one port. The pair read has priority, then a finished word, then the next word
read, then the Householder engine. Solve accesses, the move and the clear take the port
outright. These rules keep the result equal to working the packets one at a time:

- A bank read waits while a write of the same word is pending, that is while the word is
  being assembled or waits for the port. Words are written in the order they were read.
- A pair reads x(k) from the store at phase 0, and x'(k) is written five cycles later. A pair
  of the same slot and entry waits until six cycles after the phase 0 of the pair before it.
- The word sequencer runs ahead of the pairs, so the x read of a skip or start pair
  waits while any earlier pair of the same slot and entry is in the pipeline, in the word
  register or in a word read on its way from the bank.
- A word read is issued only when the word register will be free as its data arrives, so a
  word is read at phase 0 of the last pair of the word before. With the next packet in the
  queue, its first pair starts four cycles after the last pair of the packet before.

Loads
~~~~~

A load word carries ``ld_col0``, which the sequencer sets to 5(w - 1) for staging word w,
so column k is always lane k mod 5 of the word with ``ld_col0`` = k - (k mod 5). Each store
entry compares ``ld_col0`` with its own constant and takes its lane. ``ld_first`` sets every
other entry of the slot to zero in the same cycle. ``ld_exp`` is taken as the slot's
exponent on every load word. The sequencer loads a slot only while ``cell_slot_busy`` of
that slot is low.

The store is two slots of 24-bit entries with an 8-bit exponent each, one clock gate per
slot (``srif_clock_gate``, test enable ``cg_force``). The gate opens for a load of the
slot, an x write, the x(j) clear and a Householder vector write. The two exponents run on
the free clock, so the broadcast does not reach the gate enables.

Clear
~~~~~

``clr_start`` writes zero (exponent 0 included) to words 0 to 255, one a cycle, and then
sets ``clr_done``. A packet or load that arrives during the clear waits in the queue.

Move
~~~~

The move drops the leading 15 rows and columns of R. Destination row r (0 to 59) takes
source row r + 15 with its exponent, keyframe column k (15 to 74) moves to k - 15, and the
calibration columns and z keep their columns. Columns 60 to 74 of every row, and rows 60 to
74, become zero with exponent 0. Rows 75 to 83 are not touched.

The keyframe part of destination row r in bank b is exactly the keyframe part of source
row r + 15 in bank (b + 15) mod N, in the same order: k - 15 >= r holds for exactly those k
with k >= r + 15. So the keyframe lanes of destination word w are the lanes of source word
w of the upstream cell, and only the calibration entries change lanes in their own bank.
Cell c therefore sends to cell (c - 15) mod N and receives from cell (c + 15) mod N, which
is the next cell up at N = 4 and the cell itself at N = 5. Every cell steps through the
same schedule:

- Destination rows 0 to 59 in increasing order. Row r takes W(r) steps, where W(r) is the
  word count of row r in the widest bank, ceil(ceil((85 - r) / N) / 5), the same in every
  cell.
- Step w reads own source word w of row r + 15 (if the cell has it) in an even cycle 2s.
  The data is registered at the end of 2s + 1 and is on the ring in cycles 2s + 2 and
  2s + 3. The calibration entries and the row exponent of the source word are kept in
  cycle 2s + 2.
- Destination word w of row r (if the cell has it) is written in the odd cycle 2s + 3.
  A lane takes the ring lane when ``mv_in_valid`` is set and ``mv_in_col`` + N l <= 59,
  a kept calibration entry for columns 75 to 84, and zero otherwise.
- After three drain cycles the words of rows 60 to 74 are written with zero.

No source word is overwritten before it is read. Destination row r occupies words base(r)
to base(r + 1) - 1 of its bank, and every source word still to be read belongs to a row of
r + 15 or above, which starts at base(r + 15) >= base(r + 1). Each bank is read and
written only by its own cell, so the ring needs no handshake.

The move takes sum over r of 2 W(r) cycles (about 400 at N = 4) plus the zero rows, and
requires the cell to be idle at ``mv_start``.

Block fold
~~~~~~~~~~

The boundary folds the IMU block one pivot at a time (section Block fold of the boundary
cell). The cell takes these packets in order:

============  ==================================================================
packet        cell action
============  ==================================================================
start         ``bc_pivot`` = p; the holder of p sends R(p,p) with its exponent as
              a pivot pair once the pivot before is finished (``pp_x`` and
              ``pp_x_exp`` carry no meaning)
hh_vector     ``bc_pivot`` = packet index 0 to 6; vector entry v goes into store
              slot 0 at m = v for v below the cell's column count and into slot
              1 after that, entry 32 (the G shift) also into its own register,
              and the padding entries 33 and 34 are dropped
hh_update     ``bc_pivot`` = p, ``bc_exp`` = new row exponent, lane 4 = new
              diagonal; the cell updates row p and its block columns k > p
hh_done       end of the block; the cell only keeps it in order
============  ==================================================================

A vector, update or done packet waits in the queue until the cell has finished the pivot
before it. The holder of the next pivot column (p + 1, or 75 after 15s + 29, up to 83)
updates that column first, because it is its first block column after p. Once the three S1
writes of that column have been granted it sends the column's pivot pair (R with its
exponent, ``pp_x`` = 0, ``pp_slot`` = 0) without being asked, and then goes on with its
other columns. The boundary reads the column from S1 after that pair.

For an update the cell reads every word of row p in its bank in turn. The diagonal lane
takes the new diagonal, a block column k > p is updated as below, and other lanes keep
their mantissas (they are zero in a real factor, as the keyframe slots after the new one are
empty). Each word is written back with the new exponent. Column k is block column
q = k - 15s for k < 75 and q = k - 45 otherwise, at S1 words 126 + 3q to 128 + 3q, and the
block columns are 15s to 15s + 29 and 75 to 84 (s is ``blk_slot``).

For one column with a0 = R(p,k), a_i the 15 block entries and the vector
[c0, c_0..c_14, g0, u_0..u_14, g_shift, 0, 0]:

#. The three S1 words are read and the 15 products c_i a_i are summed exactly in 53 bits.
#. R'(p,k) = sat24(rnd_shift(partial + c0 a0, 20)) goes into the row word, and
   G = sat24(rnd_shift(partial + g0 a0, g_shift)) with g_shift from 0 to 63.
#. The three S1 words are read again and B'(i,k) = sat24(rnd_shift(a_i 2^20 - u_i G, 20))
   is written back with the word's own exponent bits.

Operands are read with the -2^23 rule, and rnd_shift by 0 leaves the value as it is. The
pivot column itself is not written in S1 at its own pivot. The local store holds the
vector during the block fold, so rows are loaded only after it. The bench's block of
39 pivots took about 16,600 cycles with four cells and a full factor.

Solve port
~~~~~~~~~~

While ``ext_valid`` is high the solve owns the bank port. The address and data go to the
macro in the same cycle, and read data is registered into the word register, so
``ext_rdata`` holds the word from the second cycle after the read until the next bank read.
The sequencer grants the port only while no row, block or move is in flight.

Throughput and size
~~~~~~~~~~~~~~~~~~~

With a full factor and the bench's boundary (12 cycles from a pivot pair to the packet that
needs it), dense rows take about 3,780 cycles each, against 3,696 for the 924 pairs of
cell 0 and the limit of 3,880.

Cell 0 synthesizes to about 16,000 cells with 3,314 registers (LVT, SS, 1.111 ns, before
scan), cell 3 to about 15,700 with 3,266, and cell 0 to about 14,400 when synthesis infers
clock gates for the enabled registers. The longest path is the first multiplier stage,
which meets the clock by the synthesis estimate. The registers are mainly the store (1,072), the packet queue (628), the word registers and
the write-back queue (about 650) and the arithmetic pipeline (about 380). This is far
above the 4,500 cells planned for a cell, so four cells alone take more than the block's
planned 50,000.

Array model
-----------

``model/srif_array.py`` holds the factor as integers: ``r[j][k]`` for rows 0 to 83 and
columns 0 to 84 (signed mantissas, zero below the diagonal) and ``exp[j]`` (signed row
exponents). All arithmetic is done with the element operations of ``model/srif_arith.py``
(``givens``, ``rotate``, ``hh_params``, ``hh_update``), so the model gives every bit that
the cells write.

================================  ==================================================
function                          result
================================  ==================================================
``bank_columns(bank, row)``       columns k >= row of a bank, increasing
``base(bank, row)``               first word of a row in a bank
``word_lane(j, k)``               (bank, word, lane) of R(j, k)
``move_steps(row)``               move steps W(r) of a destination row
``ring_target(cell)``             (cell - 15) mod N, the cell that takes the ring
``Factor.clear()``                all zero, exponents 0
``Factor.fold_row(...)``          folds one row (entries, exponent, first, trace)
                                  from pivot ``first``, returns the final x and its
                                  exponent; ``trace`` gets every
                                  packet and pair
``Factor.fold_block(...)``        Householder fold of the 15 x 40 block (block, e_b,
                                  slot, trace), returns the block columns as left in S1
``Factor.marginalize()``          the move pass (also ``move``)
``Factor.bank_images()``          256 words per bank, unused lanes and words zero
``Factor.load_images(images)``    the inverse of ``bank_images``
``coefficient_lanes(coef)``       ``bc_data`` of a rotate packet
================================  ==================================================

``fold_row`` visits pivots ``first`` to 83. A pivot is skipped when ``givens`` returns a
skip (x(j) is zero), and otherwise every k > j is rotated, the diagonal and exponent are
replaced, x(j) becomes zero and the row's x exponent becomes ``e_x_new``. The result does
not depend on the interleaving of two rows in flight, because of the ordering rule of the
plan, so the model folds rows one at a time.
Load values are taken as 24-bit codes, and the -2^23 rule applies only where an element
operation reads them.

Testbench
~~~~~~~~~

``tests/units/cell`` runs all four cells against the model. ``gen_vectors.py`` writes the
loads, the packets with the pivot pair each one waits for, the expected pivot pairs and the
expected bank and S1 images into the build folder. The testbench plays the boundary: it
sends a packet 12 cycles after the pair it depends on, interleaves two rows in flight by
the ordering rule, and serves S1 with a fixed-priority model of the staging port. It checks
every pivot pair as it arrives and every bank word after the clear, the folds, the block
fold (and the S1 block), the move and the folds with partial loads after it, and it
writes two words and reads eight through the solve port. The rows start in a cleared
factor, so the first ones swap and then skip, and 80 dense rows fill the factor before the
block fold and the move. Four pairs of rows follow in which the later row starts at column
68 right after the earlier row's packet for that pivot, so the start pair reads R(68, 68)
while the new diagonal is still in the write-back queue, at each of its four places. The
bench also checks that a cell's ``cell_slot_busy`` is high in the cycle after a packet of
that slot is in its queue. ``make`` in that folder lints the cell and runs the bench under
Verilator and the four-state simulator, and ``make dense`` measures dense rows.
``CELLS=5`` runs the same bench with five cells, and ``SEED`` changes the data. The bench
is seen to fail on a broken rounding constant, on a broken move ring, on a cell that
keeps the load exponent of x (6,914 pair errors), and on the live entries of the packet and
write-back queues counted in three bits, which misses every entry past the wrap of the
two-bit index (the start pair then reads the old diagonal, and a slot reads as idle with
its last packet still queued). Over the bench's rows, 164 of the 3,850 rotate packets raise
the x exponent.

These are weak or unchecked:

- The -2^23 operand rule is in the RTL, but removing it goes unnoticed, since one such
  entry moves a result by less than one unit.
- Saturation of a rotated entry is not provoked on purpose.
- The bench's boundary does not read S1, so the order of the unasked pivot pair after the
  S1 writes is checked only by construction.
- At N = 6 the block fold fails, because the vector does not fit the store (a listed miss
  of the bench with ``CELLS=6``). Rows, clear and move pass there.
- A reset in the middle of a fold is not run at this level.

Boundary cell
-------------

The boundary cell (``srif_boundary``) turns each pivot pair into the coefficients of one
rotation and broadcasts them to every rotation cell. It keeps the broadcast order of the two
rows in flight, steps the Householder fold of the IMU block, and forms the reciprocals of the
solve. One pipeline serves all three, and the rules of every value it produces are in
section Arithmetic and in ``model/srif_arith.py``.

Ports
~~~~~

The broadcast, pivot pair and sequencer signals are those of the plan (section Internal
interfaces). Per-cell pair buses are flattened, cell c in bits ``W*c+W-1:W*c``.

==================  ======  ==============================================================
port                width   use
==================  ======  ==============================================================
pp_*                N x W   pivot pairs, one per cell (W = 1, 1, 7, 24, 8, 24, 8)
row_start           1       start slot ``row_slot`` at pivot ``row_first``
row_older           1       slot of the earlier row while both are in flight (checked by an
                            assertion, the order itself is kept internally)
row_done            2       one-cycle pulse per row, bit s for slot s
blk_start           1       fold the IMU block of newest slot ``blk_slot``
blk_done            1       one-cycle pulse at the end of the block fold
cell_full           N       no broadcast in a cycle in which any bit is set
cell_slot_busy      2N      bit 2c+s: cell c still has packets of slot s
cell_idle           N       cell c has nothing queued or in progress
bc_*                        broadcast, registered
bd_stg_req          1       read request to S1, held until ``bd_stg_gnt``
bd_stg_addr         8       S1 word
bd_stg_we           1       always 0 (the boundary only reads)
bd_stg_wdata        128     always 0
bd_stg_rvalid       1       read data valid, two cycles after a grant
bd_stg_rdata        128     read data
rcp_valid           1       1 / (rcp_m 2^(rcp_e - 22)) wanted, one per cycle at most
rcp_out_*           1+24+8  the result, 15 cycles after ``rcp_valid``, in request order
==================  ======  ==============================================================

Pair intake and order
~~~~~~~~~~~~~~~~~~~~~

A slot has at most one pair on its way, because its next pair is only sent after the
broadcast of its current pivot. Each slot has one intake register. A pair of slot s is
written there in the cycle its ``pp_valid`` is seen, and one intake register a cycle enters
the pipeline. When both slots wait, the one that waited longer goes first, and on a tie slot
0 goes first. Two pairs of one slot in flight at once are a protocol error.

The pipeline never stalls. A result that cannot be broadcast in the cycle it leaves the
pipeline goes into the hold register of its slot. Each cycle the boundary picks one packet
to broadcast, from the start packet, the hold register or the fresh result of each slot, in
that order within a slot. The earlier row is offered first. Nothing is broadcast while any
``cell_full`` bit is set.

The order rule of the plan is kept with one counter per slot, ``progress``, the last pivot
broadcast plus one (f for a row whose start packet is out). A packet of the later row with
order o (p + 1 for pivot p, f for a start packet) may go only when the earlier row's start
packet is out and its ``progress`` is above o. Once the earlier row has broadcast pivot 83
the later row becomes the earlier one and runs free. Skip packets go the same way as rotate
packets.

A row ends with its pivot 83 packet. Three cycles later the boundary starts watching the
busy bits of that slot, and pulses ``row_done[s]`` in the first cycle that no cell is busy
with slot s. A cell must therefore raise ``cell_slot_busy`` within three cycles of the
``bc_valid`` of a packet of that slot.

Broadcast packets of rows:

========  =======  ===============================  ========================================
op        bc_slot  bc_pivot                         bc_data, bc_exp, bc_xexp
========  =======  ===============================  ========================================
rotate    s        pivot j                          cR, sR, cX, sX in lanes 0 to 3, new
                                                    R(j,j) in lane 4; new row exponent; new
                                                    x exponent
skip      s        pivot j                          lanes 2^20, 0, 2^20, 0, R(j,j); exponent
                                                    of R(j,.); x exponent of the pair
start     s        f, the first pivot of the row    0, 0, 0
========  =======  ===============================  ========================================

Block fold packets carry ``bc_xexp`` = 0.

Coefficient pipeline
~~~~~~~~~~~~~~~~~~~~

A pair is seen in cycle 2 of the recurrence budget (cycle 1 is the cell's bank read). The
stages below are each one register stage, and the rounded result is written straight into
the broadcast registers when the packet may go, so ``bc_valid`` is high in cycle 17 and the
cells take the packet at the end of it. A pair that waits one cycle at the intake for the
other slot reaches cycle 18, which uses the spare cycle of the budget.

=====  ======  ==================================================================
cycle  stage   work
=====  ======  ==================================================================
1              bank read in the cell
2              carry, into the intake register of the slot
3      A       select one intake register, lead shift of d and x
4-5    B       squares of the normalized d and x, 2-stage multipliers
6      C       align and add, S in [2^44, 2^51)
7      N       even normalization (k, radicand m24) and seed table read
8      S1      seed interpolation product, row exponent e_new, x exponent e_x'
9      S2      seed Y0, the five output shifts
10-11  W       Y0^2 with d Y0, x Y0 and m24 Y0 beside it
12-13  T       m24 Q, Newton factor T
14-15  F       final products of d, x and m24 lanes with T
16     R       round, fold the exponent difference, saturate, into the broadcast
               registers or the hold register
17             broadcast (``bc_valid``), cells take the packet
18             spare, used by a pair that waited at the intake
=====  ======  ==================================================================

The seed table has 96 entries, indexed by bits 23:17 of the radicand (32 to 127), each a
24-bit base and a 17-bit step, 3,936 bits in all. The table is built at elaboration from
integer square roots by the same definition as the model, so it needs no generated file.

An immediate assertion checks the budget. A fresh result that goes straight to the
broadcast must have waited at most one cycle at the intake, which puts its ``bc_valid`` at
most 16 cycles after its ``pp_valid``. Results that are held by the order rule or by
``cell_full`` are not checked. A result of the later row that loses the broadcast cycle to
the earlier row is held, and counts as held by the order rule.

Every 24x24 multiplier is split at bits 8 and 16 of its second operand, into three 24x8
products in its first stage that are added (with the rounding constant where there is one)
in its second.

The valid bits of the pipeline run on the free clock with reset. The data registers have
no reset and run on a clock gated by ``srif_clock_gate``, enabled while a pair, a
reciprocal or a Householder entry is anywhere in the pipeline or its intake. ``cg_force``
drives the gate's test enable.

Reciprocals
~~~~~~~~~~~

A reciprocal request enters the pipeline at the intake with priority over pairs and gives
``rcp_out_*`` 15 cycles later, one result per request in request order. The sequencer
issues requests only while no row or block is in flight.

Block fold
~~~~~~~~~~

For block column q (0 to 38) the pivot column p is 15s + q for q < 30 and 45 + q otherwise,
where s is ``blk_slot``. The boundary handles each column in turn:

#. It obtains R(p,p). For the first column that is not skipped, and for the first one after
   a skipped column, it broadcasts a start packet with ``bc_pivot`` = p, and the holder of
   column p answers with a pivot pair (``pp_diag``, ``pp_diag_exp``; ``pp_x`` and
   ``pp_slot`` are ignored). After an update packet for column q (q < 38), the holder of
   the next pivot column sends that pair on its own once it has updated that column in S1,
   and the boundary waits for it.
#. It reads S1 words 126 + 3q to 128 + 3q through the staging port, lanes 0 to 4 of word w
   giving block rows 5w to 5w + 4, and takes the block exponent e_b from bits 127:120 of the
   first word.
#. If all 15 entries are zero the column is skipped. No packet is sent, the pair received
   for it is dropped, and the boundary waits until every cell is idle (after four cycles)
   before it reads the next column, because that column may still be under update.
#. Otherwise it forms ``hh_params`` (below) and broadcasts seven hh_vector packets and one
   hh_update packet, then goes on with the next column.

After column 38 it broadcasts hh_done, waits four cycles and until every cell is idle, and
pulses ``blk_done``. The packets of the block fold are:

===========  ===================  ============================================================
op           bc_pivot             bc_data, bc_exp
===========  ===================  ============================================================
start        p                    0, 0
hh_vector    packet n, 0 to 6     vector entries 5n to 5n + 4 in lanes 0 to 4; e_b
hh_update    p                    new R(p,p) in lane 4, lanes 0 to 3 zero; new row exponent
hh_done      0                    0, 0
===========  ===================  ============================================================

``bc_slot`` is 0 for every block packet. The 35-entry vector is
[c0, c_0 .. c_14, g0, u_0 .. u_14, g_shift, 0, 0], as defined in section Arithmetic.

The parameters are formed by a small sequencer beside the pipeline. One multiplier
accumulates the squares of the 15 block entries and of the normalized d, the aligned sum S
enters the pipeline at stage C for eight passes (lanes (d, b_0), (b_1, b_2) .. (b_13, b_14)),
whose row coefficients are c0 and c_0 to c_14, and the first pass also gives the new
diagonal and exponent. The denominator then goes through the pipeline as a reciprocal, and
the same multiplier forms u_0 to u_14. A column takes about 100 cycles in the boundary,
from its pivot pair to its update packet.

Size
~~~~

Trial synthesis of the boundary cell alone (SS, LVT first, 1.111 ns, 33 ps uncertainty,
300 ps on the ports, before scan) gives 41,300 cells with 5,237 registers. The estimate of
the layout meets the clock with 5 ps to spare, and 18 percent of the cells are SLVT. The x
exponent adds about 100 registers, and its path into stage S1 arrives at 969 ps, under the
1,053 ps of the row exponent beside it. The latest paths are the first stages of the
multipliers and the align and add of stage C. The cells are mostly the 34 partial
products of the eleven 24-bit multipliers (ten in the pipeline, one in the block fold) and
the seed product, and about ten 64-bit rounding shifters. This is four times the planned
10,000 cells, because every multiply of the recurrence needs its own multiplier to accept a
pair every cycle within 18 cycles.

Unit tests
~~~~~~~~~~

``tests/units/boundary`` holds two testbenches, and ``make`` there runs the float check,
lint, both benches under Verilator and the first under the four-state simulator, in about
half a minute. ``make array-fourstate`` runs the second under the four-state simulator.

- ``tb_boundary.sv`` plays the sequencer and the cells. ``gen_vectors.py`` writes 26 rows
  of pivot pairs (random pairs with zero, negative, unnormalized and saturated mantissas and
  exponents up to -128 and 127, the review case as pairs of pivots 81 to 83, and two pairs
  of an empty start that saturated sX with the x exponent held), 400 reciprocals and an
  IMU block with two zero columns, each with the expected packet from
  ``model/srif_arith.py``. The bench keeps two rows in flight, answers each packet with the
  next pair after one to five cycles, fills the cell queues at random and models the busy
  and idle bits and the staging port. It compares every packet and reciprocal bit for bit,
  checks the order rule on every packet of the later row, checks that nothing goes out
  while a cell is full and that ``row_done`` and ``blk_done`` come after the cells are done,
  and fails when neither an order hold nor a full-cell hold happened. Seed 1 gives 1,277
  checked packets and results, 2 results held by the order rule and 97 by a full cell, and
  15 to 19 cycles from pair to broadcast (7 and 85 under the four-state simulator).
- ``tb_array.sv`` connects the boundary cell with the four rotation cells and their banks,
  a model of S1 and a sequencer that loads and starts rows into both slots. ``gen_array.py``
  gives ten rows into a cleared factor and an IMU block, and the bank images and S1 words
  from ``model/srif_array.py``. After the rows and after the block every bank word is read
  back through the solve port and compared, and the block's S1 words too.
  ``make array-dense`` folds 16 dense rows into a full factor loaded through the bank ports
  and gives 3,740 cycles a row (rows 3 to 16, rows loaded as soon as their slot is done).
- ``make negative`` must fail six times and does: the float check with skips decided on
  the arrival value and with x held at its arrival exponent, the bench with x held at its
  arrival exponent (157 misses), with the seed rounding made a truncation (149 misses),
  with the order rule one pivot early (78 misses), and with the budget assertion one cycle
  tighter (the assertion fires).

Arithmetic
----------

All values follow section Numbers of the plan: an entry is a 24-bit mantissa m with an
8-bit row exponent e, value m 2^(e-22), read with -2^23 taken as -(2^23 - 1). Coefficients
are Q3.20 (F = 20), so they reach just under 8 in magnitude. rnd_shift(v, s) is
(v + 2^(s-1)) >> s with an arithmetic shift for s > 0 and v << -s otherwise, and sat24
clamps to +-(2^23 - 1). ``model/srif_arith.py`` is the reference, and its docstrings repeat
each rule below.

Element operation of a rotation cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the pair (R(j,k), x(k)) and a rotate packet:

- R'(j,k) = sat24(rnd_shift(cR R + sR x, 20)), at the new row exponent,
- x'(k) = sat24(rnd_shift(cX x - sX R, 20)), at the new x exponent of the incoming row.

Each output has one rounding, so a cell needs one 24x24 multiplier and one wide adder.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

Every quantity of the boundary comes from one reciprocal square root of a sum of squares.

- Lead shift: z(v) = 23 - bit length of abs(v) (0 for v = 0), so that v 2^z lies in
  [2^22, 2^23) in magnitude, with exponent e - z.
- Aligned sum: the first value is normalized as above and the rest (a sum of squares) by an
  even shift 2z, z = max(0, (46 - L) div 2), L its bit length. E is the larger of the two
  normalized exponents (of the non-zero parts), and
  S = rnd_shift(fn^2, 2(E - e_f)) + rnd_shift(rn, 2(E - e_r)).
- Even normalization: k = (46 - L) div 2 for L the bit length of S, and
  m24 = rnd_shift(S, 22 - 2k), clamped to 2^24 - 1. Since S >= 2^44, k is 0 to -3 and m24
  lies in [2^22, 2^24); it stands for u = m24 / 2^24 in [1/4, 1).
- Seed: index i = m24 >> 17 and frac = m24 mod 2^17. BASE(i) = (isqrt(2^53 div i) + 1) >> 1
  for i = 32 to 128, STEP(i) = BASE(i) - BASE(i+1), and
  Y0 = BASE(i) - rnd_shift(STEP(i) frac, 17), the seed y0 of 1 / sqrt(u) times 2^22.
- Newton step: Q = rnd_shift(Y0^2, 23), P = m24 Q, T = rnd_shift(3 2^45 - P, 23),
  U0 = rnd_shift(m24 Y0, 23). The refined root is y = y0 T / 2^23.
- Lane product of a value v with exponent e: P(v) = rnd_shift((v 2^z) Y0, 23) T, which is
  v 2^z y 2^22, with normalized exponent e - z.
- A coefficient v / r 2^(20 + a) is sat24(rnd_shift(P(v), 25 - k + (E - e_vn) - a)), where
  e_vn is the lane's normalized exponent. A shift of zero or less saturates, because
  abs(P(v)) >= 2^43 for v != 0.

The seed alone is good to about 2^-13. After the Newton step ``model/check_fold.py``
finds, over 5,000 random pairs, the coefficients within 0.8 units of 2^-20 (scaled by the
coefficient's magnitude where that is above 1), the diagonal within 1.1 units of its last
place and the reciprocal within 2.5 units of 2^-22 relative. It fails above 1.5, 1.5 and 3.

Givens coefficients
~~~~~~~~~~~~~~~~~~~

For pivot j with d = R(j,j) at e_d and x = x(j) at e_x:

- x = 0 gives a skip: cR = cX = 2^20, sR = sX = 0, diag = d, e_new = e_d. The current x(j),
  after the fill-in of the earlier pivots, decides; the value at arrival never does.
- d = 0 and x != 0 gives a swap: cR = cX = sX = 0, sR = sign(x) 2^20, diag = abs(x),
  e_new = e_x. A zero diagonal belongs to a zero factor row, so the row takes x exactly, the
  diagonal stays positive and x becomes zero.
- Otherwise S and E come from the aligned sum of d and x^2, and the new row exponent is
  e_new = min(127, max(E + 1 - k, fit(e_d), fit(e_x))), with
  fit(e) = e + min(0, e_n - E + k + 1) for the lane's normalized exponent e_n. E + 1 - k
  puts the new diagonal in [2^21, 2^22). fit(e) is the lowest exponent at which that input
  row, times its coefficient, still fits, so the row exponent falls only when the row's own
  coefficient is small.
- The incoming row's x exponent becomes e_x' = min(127, max(e_x, fit_s(e_d))), with
  fit_s(e_d) = e_d + min(0, e_xn - E + k + 1) for the normalized exponent e_xn of x. A skip
  and a swap keep e_x.
- cR = coef(d, e_d - e_new), sR = coef(x, e_x - e_new), cX = coef(d, e_x - e_x'),
  sX = coef(x, e_d - e_x') and diag = sat24(rnd_shift(U0 T, 23 + k + e_new - E)).

With c = D/r and s = X/r for the values D, X and r = sqrt(D^2 + X^2), these are
c 2^(20 + e_d - e_new), s 2^(20 + e_x - e_new), c 2^(20 + e_x - e_x') and
s 2^(20 + e_d - e_x'). All four stay within 2^20 up to rounding, unless e_x' is clamped
at 127.

The x exponent follows the same fit test as the new factor row. The factor row enters x'
scaled by s, so x moves to a higher exponent when s R would not fit at e_x, and keeps e_x
otherwise. It never falls, so cX is at most c. We need this because a row swapped into an
empty factor row keeps its own exponent. A row whose leading entry is far below its largest
entry then leaves a small diagonal at a large exponent, and a later row with x(j) far above
that diagonal gets s near 1, so x' takes over the large entries of the factor row. With e_x
held for the whole fold, sX = s 2^(20 + e_d - e_x) was large or past the Q3.20 range, and
x' saturated although its entries would have fitted at a higher exponent. The factor is
cleared after every core reset, so the first rows after a reset meet this case.

Every x entry k > j of the row is rotated by the same packet, so all of them move to e_x'
together, and x(j) becomes zero. The boundary broadcasts e_x' in ``bc_xexp``, every cell
takes it as the slot's x exponent, and the pairs of later pivots carry it in ``pp_x_exp``.
The boundary forms e_x' in stage S1 beside e_new, with the sum e_d + e_xn - E formed one
stage earlier, and folds it into the cX and sX shifts of stage S2, so the recurrence keeps
its 18 cycles.

A rule that also covered the sum of the two terms of x' would need one more bit at nearly
every pivot, because c is close to 1 in most rotations. In the float check that cost the
dense rows into a prior 0.26 of the largest Gram entry, so the rule covers each term alone.
Entries still saturate in these cases:

- A new factor row entry whose value exceeds about 2 2^e_new, which happens when both
  inputs of the pair are near full scale, or when an off-diagonal entry is far larger than
  the new diagonal and the new row is dominated by the incoming row.
- An entry of the incoming row whose two terms c x and s R are both near full scale at
  e_x', so that their sum passes 2 2^e_x'. Incoming rows have at least one bit of headroom
  (largest mantissa below 2^22) for this reason.
- sX, when e_x' is clamped at 127.

Because e_x' never falls, a row whose entries shrink during its fold keeps the coarser
grid for the rest of the fold. This costs precision, not range. It matters where a factor
row has a small diagonal against its own exponent, as the block fold leaves in empty
keyframe rows when the block's largest entries are far above those of the pivot column. A
row that pivots on such a row takes x' at that high exponent, and its small entries are
lost.

Reciprocal
~~~~~~~~~~

For the solve, 1 / (m 2^(e-22)) is (m_inv, e_inv) with m_inv = sat24(rnd_shift(P(sign(m)
2^22), 23)) from the root of the aligned sum of m alone, and e_inv = k - E. The magnitude of
m_inv is in (2^21, 2^22]. When k - E > 127 the result is (sign(m) (2^23 - 1), 127), and m = 0
gives (2^23 - 1, 127).

Householder parameters
~~~~~~~~~~~~~~~~~~~~~~

For pivot p, d = R(p,p) at e_d and the block entries b_0 .. b_14 at e_b, let n be the norm
of the pivot column and sigma = sign(d) (+1 for d >= 0). The reflection takes the column to
+n e0, so for a later column k with a0 = R(p,k) and block entries a_i:

- R'(p,k) = (D a0 + sum b_i a_i) / n,
- g = R'(p,k) + sigma a0,
- B'(i,k) = a_i - b_i g / (n + abs(D)).

Bit rules:

- All b_i zero: skip.
- S and E from the aligned sum of d and sum b_i^2, floor = max(e_d, e_b) (e_b when d = 0),
  e_new = min(127, max(E + 1 - k, floor)), diag = sat24(rnd_shift(U0 T, 23 + k + e_new - E)).
- c0 = coef(d, e_d - e_new) (0 when d = 0), c_i = coef(b_i, e_b - e_new).
- g0 = sat24(c0 + sigma rnd_shift(2^20, e_new - e_d)) (0 when d = 0).
- The denominator m = sat24(diag + rnd_shift(abs(d), e_new - e_d)) (diag when d = 0) goes
  through the reciprocal, giving (m_inv, e_inv).
- W is the bit length of the largest abs(b_i), u_i = sat24(rnd_shift(b_i m_inv, W)), so the
  largest abs(u_i) lies in [2^20, 2^22].
- g_shift = min(63, max(0, 44 - W - e_new - e_inv)).

The cell's update of one later column, with every product exact:

- P = sum c_i a_i over the 15 block entries,
- R'(p,k) = sat24(rnd_shift(P + c0 a0, 20)), at e_new,
- G = sat24(rnd_shift(P + g0 a0, g_shift)),
- B'(i,k) = sat24(rnd_shift(a_i 2^20 - u_i G, 20)), at e_b, which stays fixed for the whole
  block fold.

G carries g at the scale of the u_i, so it saturates only when the update of the block is
itself beyond the range of e_b.

Floating-point check
~~~~~~~~~~~~~~~~~~~~

``model/check_fold.py`` folds rows and a block through these rules and compares R'R + x x'
(and R'R + B'B for the block) before and after each fold in double precision. It folds 60
dense and 60 sparse rows with one bit of headroom twice, first into a prior R = I at
exponent 1 and then into a cleared factor, folds a block of 15 rows over the block columns
of slot 3 into the first factor, and folds eight more rows into an empty factor from column
40. The largest change relative to the largest entry of the Gram matrix must stay below
2e-5, about ten times the worst value of seeds 1 to 10 (1.75e-6), every pivot column of
the block must be zero afterwards and no diagonal negative. It also folds the case
R = [[2,0,1],[0,2,0],[0,0,2]], x = [1,0,0], where R'R(2,2) must stay 5, and it prints the
number of saturated R and x entries. ``--empty-factor`` runs the cleared start alone.

==================  ===========  ===========  ============  ============  ===========
seed 1              dense,       sparse,      dense,        sparse,       saturated
                    prior        prior        cleared       cleared       entries
==================  ===========  ===========  ============  ============  ===========
x exponent held     1.4e-6       1.0e-6       6.7e-7        1.4e-1        14
x exponent e_x'     1.4e-6       5.8e-7       7.0e-7        6.0e-7        0
==================  ===========  ===========  ============  ============  ===========

The block gives 5.9e-7. With the x exponent held, seeds 2 and 3 give 15 and 9.5 percent on
the sparse rows into the cleared factor (57 and 74 saturated entries), and both pass with
e_x'. Two negative runs must fail and do. With ``--arrival-skip`` the check decides skips
on the value of x(j) at arrival, and fails with R'R(2,2) = 4.8 and a sparse-row miss of
4e-2. ``--fixed-x-exponent`` holds x at its arrival exponent, which is the first row of the
table.

Accuracy of the increments
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/check_accuracy.py`` (``make accuracy``, in CI) runs every case of the bench that
streams increments through the model and repeats each fold, block fold, move and solve on
a double-precision factor. The bench holds the RTL to the model bit for bit, so the
figures hold for the RTL on these cases. The block is folded there row by row, which gives
the same factor as the reflections up to rounding. States that the rows leave exactly
unobserved take no increment on both sides; the check finds them by the rank of the
information matrix modulo a 61-bit prime.

The bound follows from the number format. A rounded entry is within u = 2^-22 of its row's
scale, because a diagonal is normalized into [2^21, 2^22). With gamma = n u for n = 84, the
fold and the back-substitution each contribute gamma, so for every solve

    max |d - d_ref| <= 2 n u max( |R^-1| (|R| |d_ref| + |z|) )

where R and z are the double-precision factor over the observed states. The right side
grows with the case's own conditioning. An observed state whose diagonal in double
precision is below 10^-12 of its column leaves the reference undecided, and the check
fails on it.

=========================  =======  ==========  ==========  =============================
solve                      max |d|  error       bound       result
=========================  =======  ==========  ==========  =============================
workload                   1.22     8.3e-6      8.9e-4      pass
sparse                     0.48     9.8e-7      9.0e-5      pass
zero_pivot, both solves    1.33     2.6e-6      1.3e-4      pass
imu_block                  0.48     0.75        1.8e-2      miss (41 times the bound)
reset_imu                  0.43     0.77        1.5e-2      miss
staging_full_keyframe, 1   0.49     1.3         3.8e-2      miss
marginalize, both solves   9e23     9e23        1e20        reference undecided
=========================  =======  ==========  ==========  =============================

Every other solve passes with at most 0.4 of its bound. The misses are listed in the
check, which fails when a listed solve passes, so that a fix also removes its entry.

The misses come from two rules of the arithmetic. The block fold keeps every block
entry at the one block exponent e_b. When a pivot's block entries are large against its
factor row, as where an IMU factor of weight 2^17 meets a prior of weight 2, the updated
entries of later columns are small differences of large terms and keep only one or two
bits at e_b. The x exponent of a row fold never falls either, so a row in flight has the
same weakness. In the model, letting the x exponent fall to the larger fit of its two
input rows (the rule that the factor row already uses) and folding the 15 block rows
through the Givens path, each at its own exponent, brings every case within its bound
(imu_block 1.7e-4 against 1.8e-2). That replaces the Householder updates that the plan
prescribes for the block (Chachalaca-SRIF plan, opening section), so it is not taken.
The reflections are kept by the rules of the note Block fold with row pivoting: row
pivoting, a row exponent per block row set by a measuring pass before each update pass,
and a G with an exponent of its own. In the model they bring imu_block to 9.7e-5. They
change the block's number format and the array's schedule, so they had the design review
of a changed architecture (Chachalaca-SRIF design review, section Review of the block fold
with row pivoting) and are not yet in the model or the RTL. The trials are in
the run record Increment accuracy against a double-precision solve.
