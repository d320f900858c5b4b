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
cell_x_size          40     size bits of slot s in bits 20s+19:20s, bit i set when an entry
                            of the row reaches 2^i in magnitude, registered
cell_r_size          40     size bits of the factor row words that slot s wrote, in bits
                            20s+19:20s (section Factor row size), registered
cell_idle            1      nothing queued, in progress, clearing or moving, registered
clr_start, clr_done  1      bank clear
mv_start, mv_done    1      move pass
mv_out_valid         1      ring word valid
mv_out_col           7      destination column of lane 0 of the ring word
mv_out_data          128    ring word (the cell's bank word register)
mv_in_*              1-128  ring input from cell (c + 15) mod N
blk_slot             3      newest keyframe slot s of the block fold (sequencer)
ms_valid, ms_length  1, 90  measure packet of the block fold, out, held until the update
cell_stg_*           1-128  staging client for block columns in S1
ext_*                1-128  bank port for the solve, ``ext_rdata`` two cycles after a read
===================  =====  ===========================================================

``clr_done`` and ``mv_done`` are levels. They fall at the next start pulse and at reset.
``cell_slot_busy[s]`` covers the packets of slot s in the queue or on the broadcast, its
words and pairs in flight, its pending bank writes and its pivot pair, so the other slot's
work never holds it up.

Packet queue
~~~~~~~~~~~~

Broadcast packets enter a three-entry queue and are worked strictly in order. The table
lookups for the packet's row are done on entry. ``cell_full`` is a register that is set
when the queue will hold two or more packets in the next cycle. The boundary decides on
``cell_full`` one cycle ahead of its registered broadcast, so while ``cell_full`` is low the
queue holds at most one packet, and the two packets that the boundary can still send take
the second and third entries.

Three entries keep the multiplier busy. The cell needs only the packet in hand and the
next one, because the word sequencer reads the first word of the next packet at phase 0 of
the last pair of the packet before. After a pop, ``cell_full`` falls in the next cycle and a
new packet is in the queue three cycles after the pop, which is within the four cycles of
the pair that the waiting packet starts. Only a run of packets with at most one pair in the
cell can lose a cycle. A fourth entry would hold a packet that no engine can start yet.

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

R and x are read as operands with the rule that the code -2^23 stands for -(2^23 - 1). x
is then shifted left by ``bc_xshift``, the headroom of the row in flight, and R by
``bc_rshift``, the headroom of factor row j (section Givens coefficients). Both shifts are
kept with the packet in the queue.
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

Factor row size
~~~~~~~~~~~~~~~

The boundary needs the headroom of every factor row, so each cell reports the size of the
rows it writes. For each slot the cell ORs the size bits of every factor row word it writes
for a rotate packet of that slot (full words and words with only the diagonal), over the
five lanes, into ``cell_r_size``. The bits clear when a rotate packet of the slot is
broadcast. Slot 0 also takes the row words of the block fold's update pass, and clears when
an hh_update packet is broadcast. Since every word of row j in the bank is written at
pivot j, the bits cover the whole row once the slot's work is done, the diagonal and z
included.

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

The bank has one port. The pair read has priority, then a finished word, then a word that
holds only the diagonal, then the next word read, then the Householder engine. Solve
accesses, the move and the clear take the port outright. These rules keep the result equal
to working the packets one at a time:

- A bank read waits while a write of the same word is pending, that is while the word is
  being assembled or waits for the port. Words are written in the order they were read.
- A finished word is written straight from the output word and its descriptor. The next
  word's first result comes at least four cycles after the last result of this one, and
  only a pair read (one cycle) can hold the write back, so the output word is still intact
  when the write is granted. This relies on solve accesses, the move and the clear never
  coming while a row is in flight.
- A pair reads x(k) from the store at phase 0 and again at phase 3, and x'(k) is written
  five cycles after phase 0. A pair of the same slot and entry waits until six cycles after
  the phase 0 of the pair before it. The x read of a skip or start pair waits while a pair
  is in phase 3.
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
entry (``srif_clock_gate``, test enable ``cg_force``). An entry's gate opens for a load word
that holds its lane, a load with ``ld_first``, its x write, its x(j) clear and its
Householder vector write, and its data input takes the first of these in that order
(zero for a clear). The two exponents run on the free clock, so the broadcast does not
reach the gate enables.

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

Rows follow each other in the bank, so the source words of rows 15 to 74 are read from
consecutive addresses starting at base(15), and the destination words of rows 0 to 74 are
written to consecutive addresses starting at 0. Two address counters step through them.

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
hh_vector     ``bc_pivot`` = packet index 0 to 7; for packets 0 to 6, vector entry
              v goes into store slot 0 at m = v for v below the cell's column
              count and into slot 1 after that, entry 32 (the G shift) also into
              its own register, and the padding entries 33 and 34 are dropped;
              packet 7 (u shifts, exchanged row, exchange flag and the factor
              row's headroom g in bits 84:80) goes into registers
hh_measure    ``bc_pivot`` = p; the measuring pass over row p, then ``ms_valid``
              high with the row maxima on ``ms_length`` until the hh_update
hh_update     ``bc_pivot`` = p, ``bc_exp`` = new row exponent, lane 4 = new
              diagonal, bits 89:0 the row shifts; the update pass over row p
hh_done       end of the block; the cell only keeps it in order
============  ==================================================================

A vector, measure, update or done packet waits in the queue until the cell has finished
the pivot before it. In the update pass the holder of the next pivot column (p + 1, or 75
after 15s + 29, up to 83) updates that column first, because it is its first block column
after p. Once the three S1 writes of that column have been granted it sends the column's
pivot pair (R with its exponent, ``pp_x`` = 0, ``pp_slot`` = 0) without being asked, and
then goes on with its other columns. The boundary reads the column from S1 after that pair.

Both passes read every word of row p in the bank in turn and work each block column k > p
in it. Column k is block column q = k - 15s for k < 75 and q = k - 45 otherwise, at S1
words 126 + 3q to 128 + 3q, and the block columns are 15s to 15s + 29 and 75 to 84 (s is
``blk_slot``). For one column, with a0 = R(p,k), a_i the 15 block entries (a0 and a_t
exchanged first when the exchange flag is set), a0 shifted left by g as it is read, and the
rules of section Householder parameters:

#. The three S1 words are read and the 15 products c_i a_i are summed exactly.
#. R'(p,k) goes into the row word, and G and h are formed from P + g0 a0.
#. The three S1 words are read again and w_i is formed for each row. The measuring pass
   keeps the largest bit length of each row and writes nothing. The update pass writes
   B'(i,k) = sat24(rnd_shift(w_i, 20 + delta_i)) with the word's own exponent bits, which
   no longer mean anything during the fold.

In the update pass each row word is written back with the new exponent. The diagonal lane
takes the new diagonal, and lanes outside the block keep their mantissas (they are zero in
a real factor, as the keyframe slots after the new one are empty). The measure packet
holds L_i in bits 6i + 5 to 6i, zero for a cell without a block column after p. Operands
are read with the -2^23 rule. The pivot column itself is not written in S1 at its own
pivot. The local store holds the vector during the block fold, so rows are loaded only
after it.

Solve port
~~~~~~~~~~

While ``ext_valid`` is high the solve owns the bank port. The address and data go to the
macro in the same cycle, and read data is registered into the word register, so
``ext_rdata`` holds the word from the second cycle after the read until the next bank read.
In the block fold the new diagonal is put into the row word only as it is written, so
``ext_rdata`` carries no meaning then.
The sequencer grants the port only while no row, block or move is in flight.

Throughput and size
~~~~~~~~~~~~~~~~~~~

With a full factor and the bench's boundary (12 cycles from a pivot pair to the packet that
needs it), dense rows take about 3,780 cycles each, against 3,696 for the 924 pairs of
cell 0 and the limit of 3,880. With the boundary cell, whose pairs wait for the previous
rotation of their row to finish in every cell, the array takes 3,833 cycles a row (section
Boundary cell).

ASAP7 has no flop with an enable, so a register that keeps its value between writes needs
a multiplexer that feeds its output back. Every register group of the cell that is written
as one therefore runs on a clock gate of its own, which removes that multiplexer and leaves
the data input to choose among the real writers. None of these groups has a reset, and
``cg_force`` opens every gate during core reset.

======================================  =====================  ===============================
register group                          gates in a cell        gate opens for
======================================  =====================  ===============================
store entry                             2 ``MCOUNT``           a write of the entry
packet queue entry                      3                      a broadcast into it
write-back descriptor                   3                      the word read
output word lane                        5                      an R result or S1 value
bank word register lane, exponent       5, 1                   a read, or R'(p,k) in the lane
move calibration entry                  ``NCALIB``             its lane in the source word
word read and word register tags        2                      the word read, its read data
pair operands, pair tags                1, 2                   the start of a pair
pivot pair row, x, diagonal             3                      their writes
block fold row position                 1                      idle, or a row word written
block fold shape, G, P, r, S1 word,     6                      their writes (section Block
row fields                                                     fold)
======================================  =====================  ===============================

In the synthesis of the whole block (LVT first, SS, 1.111 ns, before scan) the cells come
to these counts:

=====  ===================  ===================
cell   cells                registers
=====  ===================  ===================
0      14,156 (was 17,364)  3,086 (was 3,491)
1      13,891 (was 17,066)  3,014 (was 3,419)
2      13,849 (was 16,886)  3,014 (was 3,419)
3      14,062 (was 17,226)  3,038 (was 3,443)
=====  ===================  ===================

The registers of cell 0 are mainly the store (1,072), the packet queue (480), the
block fold's row fields, shape field, wide term and S1 word (474), the arithmetic pipeline
(381), the output word and the write-back descriptors (262) and the bank word register
with its tags (165). Cell 0 has 405 registers fewer than before: one packet queue entry
(157), the write-back register and one descriptor (183), the held copies of -R and x (48)
and the move's address pipeline (16 net). The other 2,800 cells came mostly from the hold
multiplexers that the gates removed and from the read multiplexers of the shorter queues.
The synthesis estimate of the whole block still meets the clock, with its latest path in
the boundary cell. This is still far above the 4,500 cells planned for a cell, so four
cells alone take more than the block's planned 50,000.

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
sends a packet 12 cycles after the pair it depends on and once no cell is busy with its
slot, as the boundary does, with the model's shift as ``bc_xshift``, interleaves two rows
in flight by the ordering rule, and serves S1 with a fixed-priority model of the staging port. It checks
every pivot pair as it arrives and every bank word after the clear, the folds, the block
fold (and the S1 block), the move and the folds with partial loads after it, and it
writes two words and reads eight through the solve port. The rows start in a cleared
factor, so the first ones swap and then skip, and 80 dense rows fill the factor before the
block fold and the move. Four pairs of rows follow in which the later row starts at column
68 right after the earlier row's packet for that pivot, so the start pair reads R(68, 68)
while the new diagonal is still in the write-back queue, at each of its three places. Two
block folds run through the cells, one into the full factor and one after the move into
the emptied rows. The bench checks every measure packet of every cell, that it holds its
value until the update and falls within three cycles of it, and the S1 words after each
fold. The generator stops unless the folds hold exchanges (33 at seed 1), an exchange that
leaves no live row, columns with h above 0 (8 at seed 1), update terms shifted left, a G
that rounds up to 2^23 and rows whose shifts differ. The first fold takes 39,138 cycles.
The update term's limit of 2^62 - 1 is reached by a third block fold, after the folds with
partial loads, since the folds before it keep every w_i within 55 bits at seed 1. It takes
packets given directly at pivot column 35 (R column 80), each field within its range, and
sends none for the pivots after it, so the four later columns it writes, one in each cell,
are the S1 words the bench compares. Its update terms pass the limit in both signs in every
column, 12 of each sign at seed 1, from just past it to past 2^63, and four of each sign
stay just inside it. The expected values come from ``hh_update``, ``hh_row_shift`` and
``hh_write``, and the generator stops unless terms of both signs are cut, just past, far
past and just inside the limit, and unless a limit lowered by 2^20 changes written entries
of both signs. The bench is seen to fail with the limit lowered by 2^20 (``make limit-bad``,
four S1 words), and also with only the positive or only the negative limit lowered, with the
test for a term past the limit blind to bit 63 of the doubled term and with it one bit
early. A cut w_i is written with a shift of at least 40, so a limit lowered by less than
2^20 - 1 (2^62 - 8, say) still goes unnoticed. Before each rotate or skip packet the
bench compares the size bits ORed over the cells with those of the row in the model (10,944
row pairs at seed 1), and four rows of 2 to 8 bit mantissas at the end shift x by up to 17
bits in 40 rotations and 2 swaps. Each cell's ``cell_r_size`` of a slot must equal the OR
over the words of that factor row in its bank as the model left them, checked when the
slot's next rotate or update packet arrives (4,762 checks at seed 1). Rotations alone never
leave a factor row below its grid, so a last section folds 42 rows of short mantissas with
a 21-bit z into empty rows, clears z through the bank port as a solve does, and folds a
block and four rows into them: 32 rotations and 30 block pivots take R shifted by up to 11
bits. ``make factor-bad`` must fail on a cell without the R shift, on one whose rotate
packets never clear the size bits and on one that inverts bit 14 of cell 1's size bits of
slot 1 (2,309 errors), and does. The last is a mutant that the top-level bench does not
catch (run record Factor row on its own grid). The
bench also checks that a cell's ``cell_slot_busy`` is high in the cycle after a packet of
that slot is in its queue, that no packet enters a full queue, and that a finished word is
written before the next word's first result reaches the output word. With ``+lookahead``
the driver decides on ``cell_full`` of the cycle before, as the boundary does, and sends
packets on consecutive cycles, so the queues run full (158,974 cycles at seed 1), and the
run fails if no queue was ever full. ``make`` in that folder lints the cell and runs the
bench under Verilator, again with ``+lookahead`` (``make lookahead``) and under the
four-state simulator, and ``make dense`` measures dense rows.
``CELLS=5`` runs the same bench with five cells, and ``SEED`` changes the data. The bench
is seen to fail on a broken rounding constant, on a broken move ring, on a cell that
keeps the load exponent of x (6,914 pair errors), and on the live entries of the packet and
write-back queues counted without the wrap of the entry index (the start pair then reads
the old diagonal, and a slot reads as idle with its last packet still queued). The
lookahead run fails with ``cell_full`` set only at three packets, when the queue
overflows. Over the bench's rows, 214 of the 4,655 rotate packets raise the x exponent.

These are weak or unchecked:

- The -2^23 operand rule is in the RTL, but removing it goes unnoticed, since one such
  entry moves a result by less than one unit.
- Saturation of a rotated entry is not provoked on purpose.
- The bench's boundary does not read S1, so the order of the unasked pivot pair after the
  S1 writes is checked only by construction.
- At N = 6 the block fold fails, because the vector does not fit the store (a listed miss
  of the bench with ``CELLS=6``). Rows, clear and move pass there.
- A reset in the middle of a fold is not run at this level.
- Writing a finished word straight from the output word, reading x again at phase 3 and
  sharing the R lane select with the block fold rely on the cell's neighbours: no solve
  access, move or clear while a row is in flight, no load of a slot with pairs in flight
  and no block fold packet before the rows are done. The benches only show that these
  hold in the runs they make, and a cell driven against them can write wrong words where
  the earlier cell could still be right.
- The boundary's broadcast fields (all but ``bc_valid``) and ``rcp_out_m`` and
  ``rcp_out_e`` have no reset and read as X until the first packet or result. The cells and
  the solve read them only with their valid bits, which the reset check shows, but a reader
  that samples them without the valid bit would take X.
- The mutants of the boundary's ``make negative`` are line edits of the RTL. A renamed line
  stops that target at its check that the edit changed the file, and the mutant must then be
  written again.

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
blk_cut             1       one-cycle pulse when a block row's exponent step is cut
ms_valid            N       cell c has finished the measuring pass (a level)
ms_length           N x 90  cell c's row maxima L_i while ``ms_valid`` is high
cell_full           N       no broadcast in a cycle in which any bit is set
cell_slot_busy      2N      bit 2c+s: cell c still has packets of slot s
cell_x_size         40N     cell c's size bits in bits 40c+39:40c
cell_r_size         40N     cell c's factor row size bits in bits 40c+39:40c
cell_idle           N       cell c has nothing queued or in progress
clr_start           1       bank clear, empties the factor row table
mv_start            1       move pass, moves the factor row table with the rows
bs_size_valid       1       factor row ``bs_size_row`` (7 bits) has headroom
                            ``bs_size_headroom`` (5 bits), from SOLVE_APPLY
bc_*                        broadcast, registered
bd_stg_req          1       read request to S1, held until ``bd_stg_gnt``
bd_stg_addr         8       S1 word
bd_stg_we           1       always 0 (the boundary only reads)
bd_stg_wdata        128     always 0
bd_stg_rvalid       1       read data valid, two cycles after a grant
bd_stg_rdata        128     read data
rcp_valid           1       1 / (rcp_m 2^(rcp_e - 22)) wanted, one per 16 cycles at most
rcp_out_*           1+24+8  the result, 15 cycles after ``rcp_valid``, in request order
==================  ======  ==============================================================

Pair intake and order
~~~~~~~~~~~~~~~~~~~~~

A slot has at most one pair on its way, because its next pair is only sent after the
broadcast of its current pivot. Each slot has one intake register. A pair of slot s is
written there in the cycle its ``pp_valid`` is seen. It is ready once no cell shows
``cell_slot_busy`` for slot s, so that the cells' size bits cover the whole row, and while
the other slot's record of the same factor row is still due (section Factor row headroom).
One ready intake register a cycle enters the pipeline with the headroom h of its row in
flight and the headroom g of its factor row, read from the table. When both slots wait, the one that waited longer goes first, and on a tie slot
0 goes first. Two pairs of one slot in flight at once are a protocol error, and an
assertion checks for it, because skip and swap results and the pivot of every result read
the pair back from the intake register in stage R and while the result is held.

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
op        bc_slot  bc_pivot                         bc_data, bc_exp, bc_xexp, bc_xshift,
                                                    bc_rshift
========  =======  ===============================  ========================================
rotate    s        pivot j                          cR, sR, cX, sX in lanes 0 to 3, new
                                                    R(j,j) in lane 4; new row exponent; new
                                                    x exponent; headroom h of the pair;
                                                    headroom g of factor row j
skip      s        pivot j                          lanes 2^20, 0, 2^20, 0, R(j,j); exponent
                                                    of R(j,.); x exponent of the pair; 0; 0
start     s        f, the first pivot of the row    0, 0, 0, 0, 0
========  =======  ===============================  ========================================

Block fold packets carry ``bc_xexp``, ``bc_xshift`` and ``bc_rshift`` = 0.

Factor row headroom
~~~~~~~~~~~~~~~~~~~

The boundary keeps the headroom 20 - L of each of the 84 factor rows in a table, five bits
a row, each entry on its own gated clock. It is written as follows:

- A rotate packet of slot s at pivot j marks row j due. Three cycles after its broadcast,
  in the first cycle in which no cell is busy with slot s, the OR of the cells'
  ``cell_r_size`` for slot s gives row j. Slot 0 goes first when both are due.
- A block fold pivot p is due from its hh_update packet. It is recorded once every cell
  has measured the next pivot, or once all cells are idle after a skipped column or at the
  end of the block, since a cell finishes an update before it starts the next packet.
- SOLVE_APPLY clears z, so the back-substitution measures each row over its words without
  z and writes the row as it commits its increment (``bs_size_valid``). It never meets a
  fold, and an assertion checks that no record is due then.
- A move pass shifts rows 15 to 74 down by 15 and empties rows 60 to 74. A bank clear and
  the core reset empty every row (20).

The pick of a pair reads the table at its pivot and cuts g so that e_d - g stays at -128
or above. The later row's pair for pivot j can reach the intake while the earlier row's
rotation at j is still under way in some cell, so it waits while the other slot's record
of row j is due. Its packet waits for the earlier row's pivot j + 1 under the order rule
anyway, so the wait costs the frame nothing measurable (``make frame``). The block fold
reads the table for the pivot pair of the column in hand.

Coefficient pipeline
~~~~~~~~~~~~~~~~~~~~

A pair is seen in cycle 2 of the recurrence budget (cycle 1 is the cell's bank read). The
stages below are each one register stage, and the rounded result is written straight into
the broadcast registers when the packet may go, so ``bc_valid`` is high in cycle 17 and the
cells take the packet at the end of it. A pair that waits one cycle at the intake for the
other slot reaches cycle 18, which uses the spare cycle of the budget. The wait at the
intake until the slot has no work left in any cell comes on top of these cycles, so the
recurrence exceeds 18 cycles whenever the previous rotation of the row is still running
(plan, section Recurrence budget).

=====  ======  ==================================================================
cycle  stage   work
=====  ======  ==================================================================
1              bank read in the cell
2              carry, into the intake register of the slot
3      A       select one intake register whose multiplier cycles are free, lead
               shift of d and x
4-5    B       squares of the normalized d and x on multipliers 1 and 2
6      C       align and add, S in [2^44, 2^51)
7      N       even normalization (k, radicand m24), seed table read, seed
               interpolation product on multiplier 1
8      S1      row exponent e_new, x exponent e_x'
9      S2      seed Y0, the five output shifts
10-11  W       Y0^2 on multiplier 1, d Y0 on multiplier 2, x Y0 on multiplier 3
12-13  T       m24 Q on multiplier 1 and the Newton factor T, m24 Y0 on multiplier 2
14-15  F       final products of the d, x and m24 lanes with T on multipliers 1 to 3
16     R       round, fold the exponent difference, saturate, into the broadcast
               registers or the hold register
17             broadcast (``bc_valid``), cells take the packet
18             spare, used by a pair that waited one cycle at the intake
=====  ======  ==================================================================

The seed table has 96 entries, indexed by bits 23:17 of the radicand (32 to 127), each a
24-bit base and a 17-bit step, 3,936 bits in all. The table is built at elaboration from
integer square roots by the same definition as the model, so it needs no generated file.

Stage C also takes the two rows at their size for the fit tests of stage S1, e_x - h and
e_d - g, with h and g as the pick latched them. Stage C shifts only the smaller of the two
squares, because the larger one sets the common exponent. The squares are put in order at the end of stage B, and the rounding bit of the
shift goes into the sum as its carry, so stage C has one shifter and one adder. An assertion
checks that at most one of the two alignment shifts is nonzero.

The normalized lanes, the five output shifts and the two new exponents are each used in
only one stage, and they are kept in a token file of three entries instead of travelling
down the pipeline. A token that uses the multipliers takes the next entry when it enters
stage A, and its lanes are written there as sign and magnitude. They are read into the
stage S2 registers for the products of stage W, and the shifts and exponents that stage S1
forms are written into the same entry on the way into S2 and read into the stage R
registers. The token carries only the two-bit entry number. The multiplier reservations let
at most three such tokens enter stage A within seven cycles, so an entry is free again by
the time it is taken next, which an assertion checks.

An immediate assertion checks the pipeline's share of the budget. A fresh result that goes
straight to the broadcast must have waited at most one ready cycle at the intake, which
puts its ``bc_valid`` at most 16 cycles after the later of its ``pp_valid`` and the cycle
its slot became ready. It does not bound the wait for the slot, so it does not check the
recurrence from the diagonal read. Results that are held by the order rule or by
``cell_full`` are not checked. A result of the later row that loses the broadcast cycle to
the earlier row is held, and counts as held by the order rule.

Multiplier sharing
~~~~~~~~~~~~~~~~~~

The pipeline has three multipliers, each a signed 25-bit operand times an unsigned 24-bit
one. The second operand is split at bit 12 into two 25x12 partial products, which
are registered in the multiplier's first stage and added in its second with the constant of
the product that uses it (zero, the rounding constant 2^22 of a shift by 23, or the Newton
constant with the radicand negated, so that the sum is 3 2^45 - m24 Q plus its rounding
constant). The negated radicand is registered in stage W, so the negation stays off the
first stage. The stage that produces an operand selects it into the multiplier's own operand
register, and the constant's select is registered beside the partial products, so the
first stage starts from a register as it did with one multiplier a product. The first
stages were the boundary's latest paths in release 1.1, and this keeps the selection off
them. The results land in the registers of the stage that asked for them, so every
product, rounding and saturation is the same as with one multiplier a product. Release 1.1
had ten multipliers in the pipeline, one for each product, so that a pair could enter every
cycle, and an eleventh in the block fold. The block fold's multiply-accumulate unit now
uses multiplier 3 as well (section Block fold), and the 17x17 seed interpolation product of
stage N uses multiplier 1.

A pair needs far less than one entry a cycle:

- A slot has at most one pair on its way, and its next pair only comes after the broadcast
  of its present pivot (cycle 17), when the pair before has left the multipliers (cycle 15),
  and after the holder of the next column has rotated its first pair and read the diagonal.
  At the end of a row (pivots 80 to 83) each cell holds one column or none, and the spacing
  is still set by that loop and not by the row width.
- Two rows are in flight, so at most two pairs are in the pipeline at once, and they can
  arrive in the same cycle or at any distance.
- A reciprocal is asked for once per row of the solve, and back-substitution uses the
  result before it asks for the next, so requests are at least 16 cycles apart. The
  sequencer grants the solve only while no row or block is in flight.
- The block fold sends its probes, the root pass, the 16 coefficient passes and the
  reciprocal of the denominator of a column through the pipeline while no row is in flight.
  All of them enter at the intake (stage A), and the passes take the block's own sum at
  stage C in place of the squares.

For one token the multipliers are used in these first-stage cycles, counted from stage A
in cycle 3:

==========  ===============================  =========================================
multiplier  pair or reciprocal               block fold
==========  ===============================  =========================================
1           4 (d^2), 8 (seed product), 10,   probe of d (tag 16): 4; root and
            12, 14                           coefficient passes: 8, 10, 12
2           4 (x^2), 10, 12, 14              passes: 12, 14
3           10, 14                           passes: 10, 14; a multiply-accumulate
                                             operation: the cycle after it issues
==========  ===============================  =========================================

The reciprocal of the denominator is a reciprocal token and takes the first column. The
probe of d is the only probe that uses a multiplier.

All cycles of one token are even, so two tokens that enter stage A an odd number of cycles
apart never use a multiplier in the same cycle. The intake keeps a reservation register of
twelve bits for each multiplier. Bit i stands for the multiplier's first stage i cycles
ahead, so bit 0 is the present cycle, and a token enters stage A only when none of its
cycles is taken. The lanes of stage A are selected before the reservation is known, and
only the valid bit waits for it. The block fold holds the intake while it wants it, even in
a cycle in which its token does not fit, which costs nothing because no pair runs beside it.

A pair can therefore wait at the intake only for the other slot's pair, and then for one
cycle: either both arrived together and the second goes one cycle later, or the second
arrived an even number of cycles (2 to 10) after the first entered and goes one cycle later,
at an odd distance. The longest path of a pair is thus the same as in release 1.1,
``bc_valid`` in cycle 18 at most. The other probes of the pivot search use no multiplier and
enter one a cycle as before.

In the block fold the passes enter two every six cycles. The reciprocal of the denominator
is ready while they enter (about 15 cycles after the root pass) and meets their
reservations, so it takes priority: no pass is issued from the cycle it is ready until it
has entered, about eight cycles later. Its result then comes back long before the last pass
has entered, whereas in release 1.1 it came after, so the result is kept as a level from
its arrival until the next column, and the update products start once it is set. A
column takes about 34 cycles more than in release 1.1, and the three-entry packet queue of
the cells about five more, about 1,500 cycles a block in all, against the 158,000 cycles
that the frame has to spare (section Throughput of the plan). With the passes first the
reciprocal would wait until the last pass, about 43 cycles a column.

A reciprocal of the solve never meets a reservation, because back-substitution waits for
each result and then takes at least ten more steps before its next request, and no pair
or block token runs beside the solve. An assertion checks that a request on ``rcp_valid``
enters stage A in the cycle after it arrives, so its result still comes 15 cycles after
``rcp_valid``. The reservation registers run on the free
clock and clear with the core reset, together with the valid bits, so a core reset in the
middle of a pair leaves no multiplier cycle taken.

Each use of a multiplier is decoded from the mode of the token in the stage that feeds it,
with the decode registered one stage ahead and one copy for each multiplier to keep the
operand selects fast. The unused operand inputs are zero. A token that reserved nothing in
a cycle therefore never drives a multiplier, and the one that reserved it is not disturbed.
Every stage register of a use loads the multiplier's sum in every cycle, and a token reads
only the results of the uses it reserved. An assertion compares bit 0 of each reservation
register with the decoded uses and allows at most one use a cycle.

The reservations follow the table, which covers more than some tokens read:

- A reciprocal reads d^2, Y0^2, m24 Q, x Y0 and the x lane product. It reserves every cycle
  of a pair, which costs nothing, because requests are at least 16 cycles apart.
- A root or coefficient pass reads Y0^2, m24 Q, m24 Y0, x Y0 and the x and m24 lane
  products, and it reserves only those and its seed product. The products of the d lane in
  cycle 10 on multiplier 2 and cycle 14 on multiplier 1 are not formed for it. Two passes
  conflict at distances of 2 and 4 cycles, as they did before the seed product moved onto
  multiplier 1, so the spacing of the passes is unchanged.
- The probe of d reads only the square of d.

The 17 passes of a column enter two every six cycles. In the unit testbench a column takes
137 to 156 cycles from its pivot pair to the hh_measure packet, against 98 to 117 in release
1.1. The cells' own passes hide most of that: a block of 39 pivots in the array testbench
takes about 300 cycles more, and the imu_block case of the top-level testbench takes
62,340 cycles against 62,148.

The valid bits of the pipeline run on the free clock with reset. The data registers of the
stages have no reset and run on a clock gated by ``srif_clock_gate``, enabled while a pair,
a reciprocal or a Householder entry is anywhere in the pipeline or its intake. As in the
rotation cells, every other register group that keeps its value between writes runs on a
clock gate of its own, so that its data input only chooses among the real writers. These
groups have no reset either, and ``cg_force`` opens every gate during core reset.

==================================  ======  ====================================================
register group                      gates   gate opens for
==================================  ======  ====================================================
pipeline stages                     1       a token anywhere in the pipeline or its intake
pair intake register                2       a pair of its slot
reciprocal intake register          1       a request that is not held back
token file lanes, shifts            3, 3    the entry taken at stage A, written before S2
hold register                       2       a fresh result of its slot that is not sent
broadcast fields                    1       a broadcast
reciprocal result                   1       a result of the solve
block row entry, row exponent       15, 15  the S1 read of its word, its writes in the fold
coefficient                         16      the coefficient pass of its item
d and its exponent, g0, new R(p,p)  3       their writes (section Block fold)
denominator, its exponent           2       their writes
sum of squares, normalized rest     3       their writes, the row fields in the update pass
square of d, best candidate key     2       the probe of d, a better candidate
==================================  ======  ====================================================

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
   giving block rows 5w to 5w + 4. At column 0 every row exponent e_i takes the block
   exponent e_b from bits 127:120 of the first word. After that the exponent bits of S1
   are not read.
#. If all 15 entries are zero the column is skipped. No packet is sent, the pair received
   for it is dropped, and the boundary waits until every cell is idle (after four cycles)
   before it reads the next column, because that column may still be under update.
#. Otherwise it picks the pivot row, forms ``hh_params`` (section Householder parameters),
   broadcasts eight hh_vector packets and one hh_measure packet, and waits for the measure
   packet of every cell.
#. It takes the largest L_i over the cells, steps each row exponent, raises ``blk_cut``
   for one cycle if a step was cut by the exponent range, and broadcasts the hh_update
   packet. Then it goes on with the next column.

After column 38 it broadcasts hh_done, waits four cycles and until every cell is idle, and
pulses ``blk_done``. The packets of the block fold are:

===========  ======  ===================  ===================================================
op           code    bc_pivot             bc_data, bc_exp
===========  ======  ===================  ===================================================
start        2       p                    0, 0
hh_vector    3       packet n, 0 to 7     packets 0 to 6: vector entries 5n to 5n + 4 in
                                          lanes 0 to 4; packet 7: the shape field; 0
hh_update    4       p                    bits 89:0 the shift field, new R(p,p) in bits
                                          119:96; new row exponent
hh_done      5       0                    0, 0
hh_measure   6       p                    0, new row exponent
===========  ======  ===================  ===================================================

``bc_slot`` is 0 for every block packet. The 35-entry vector is
[c0, c_0 .. c_14, g0, u_0 .. u_14, g_shift, 0, 0]. The shape field holds u_shift_i in bits
5i + 4 to 5i, the exchanged row t in bits 78 to 75 and the exchange flag in bit 79. The
shift field holds delta_i + 20 in bits 6i + 5 to 6i.

The parameters are formed by a small sequencer beside the pipeline. The 16 candidates go
through stage A as probe tokens, which normalizes them, and are ranked one a cycle with one
key register. The same pass keeps the largest and second-largest candidate exponent,
which gives e_rest after the exchange. The squares, the aligned denominator and the u_i
go through the block fold's multiply-accumulate unit, each product with its own rounding
shift, and the row widths W_i are formed again from the held b_i where they are needed. The
unit registers its operands and multiplies them on multiplier 3 of the pipeline in the next
cycle, which it reserves when it issues. The squares pass, the denominator and the update
pass wait for a free cycle of multiplier 3, and only the update pass can meet a taken one,
from the last coefficient passes. One root pass with the floor at -128 and 16 single-lane
coefficient passes then enter the pipeline. Each brings the square of d and the sum of the
rest into stage B unaligned, with their alignment shifts, and stage C aligns and adds them
as it does for a pair. The root pass gives e_m in stage N, and the denominator abs(d) at
e_m is formed after that. Its reciprocal takes the first free injection slot. The
reciprocal can return while coefficient passes are still entering, so a flag keeps its
return until the sequencer waits for it. A column takes 137 to 156 cycles from its pivot
pair to the hh_measure packet. Once every cell holds its measure packet, the boundary steps
one row a cycle (18 to 22 cycles to the hh_update).

Size
~~~~

In the synthesis of the whole block the boundary has 24,494 cells and 4,603 registers in
run 33, against 40,305 and 5,424 in release 1.1. The last three rows of the table below are
function that the row fold needed. The shift of the row in flight adds the OR of the
cells' 160 size bits, the 5-bit headroom of each slot and the shifted swap diagonal, and
the shift of the factor row adds the table of 84 headrooms (420 registers on 84 clock
gates), its read and write selects, the OR of 160 more size bits and the record logic. In
run 32 the estimate of the layout met the clock of
1,111 ps with 1 ps to spare, and the latest path of the block lies in a rotation cell. In
a trial synthesis of the boundary alone (SS, LVT first, 1.111 ns, 33 ps uncertainty, 300 ps
on the ports, before scan) it has 21,680 cells, and the read-back of a special result from
the intake register into the broadcast register, the lane selection of stage A and the sum
of the denominator end within 7 ps of the clock.

===========================================================  ======  =========
step                                                         cells   registers
===========================================================  ======  =========
release 1.1                                                  40,305  5,424
three shared multipliers, narrow rounding, intake read-back  27,733  4,713
held register groups on clock gates of their own             24,826  4,712
one shift in stage C, token file, shared seed product        22,044  4,090
second fit test of the row fold, two-bit headroom (run 31)   22,172
row in flight shifted onto its own grid (run 32)             22,813  4,125
factor row shifted onto its own grid (run 33)                24,494  4,603
===========================================================  ======  =========

The first step took these changes:

- Seven of the ten pipeline multipliers went with their partial-product registers and
  sums, and so did the block fold's own multiplier. The m24 lane lost its two delay
  registers in stages W and T, and the seed gained two, because stage T needs it for
  m24 Y0.
- The rounding shifts work on the widths of their values instead of 64 bits.
- Skip and swap results take the raw d and x from the slot's intake register, which holds
  them until the slot's next pair arrives after the broadcast, so the lead shift amounts
  no longer travel down the pipeline.
- Stage C aligns the block fold's squares, so the fold's two alignment shifts and its
  total go.

The clock gates removed the hold multiplexers of the block fold's rows, row exponents and
coefficients, of its sequencer values, of the hold, intake and broadcast registers and of
the reciprocal result, and the resets of the data among them. The last step took these:

- Stage C has one shifter and no separate rounding increment (section Coefficient
  pipeline), about 600 cells.
- The special results of skip and swap and the pivot are read from the intake register in
  stage R, and the hold registers keep a skip flag for the packet code, so these no longer
  travel from stage S1, about 500 cells.
- Each multiplier forms two 25x12 partial products instead of three 25x8, about 450 cells.
- The token file replaces the copies of the lanes in stages A to S1 and of the shifts and
  exponents in stages S2 to F, about 400 cells.
- The seed product runs on multiplier 1, about 400 cells. A reciprocal takes its mantissa
  from the rounding of the sR lane with a shift of 23, and the Newton product's negated
  radicand is registered a stage early, which eased the multipliers' first stage.

The step to 22,044 missed the planned 22,000 cells by 44, and run 33 misses them by 2,494. Counting the cells in the fan-in of each
register of the block's netlist, with a cell shared by several registers split between
them, gives about 5,900 for the block fold's sequencer, rows, coefficients and
multiply-accumulate unit, 5,000 for the stage registers and exponent logic of the
pipeline, 4,500 for the three multipliers, 3,700 for the rounding of stage R with the
broadcast, hold and reciprocal result registers, 860 for the token file, 650 for the intake
and 610 for stage C. The boundary also holds 129 tie cells for its constant staging write
port. Near the clock the synthesis rebuilds paths differently after small changes, and the
boundary's count moved by up to 200 cells between equivalent versions of the last step.
The rounding of stage R is the largest part left that a pair needs, and five of its
roundings are needed in the same cycle.

Unit tests
~~~~~~~~~~

``tests/units/boundary`` holds two testbenches, and ``make`` there runs the float check,
lint, both benches under Verilator and the first under the four-state simulator, in about
half a minute. ``make array-fourstate`` runs the second under the four-state simulator.

- ``tb_boundary.sv`` plays the sequencer and the cells. ``gen_vectors.py`` writes 34 rows
  of pivot pairs (random pairs with zero, negative, unnormalized and saturated mantissas and
  exponents up to -128 and 127, the review case as pairs of pivots 81 to 83, and two pairs
  of an empty start that saturated sX with the x exponent held), with three tenths of the
  pairs on a row far below its grid (222 rotations and 46 swaps with x shifted at seed 1,
  20 of them by the full 20 bits, and 48 where the shift stops at -128), 400 reciprocals and four
  block folds run through ``Factor.fold_block``, with every packet expected from the model.
  The generator stops unless the folds hold an exchange, an exchange that leaves no live
  row, a zero d, a skipped column, d tied with a row and two rows tied, live rows at
  different exponents, a root exponent cut at -128, cuts at 127 and at -128, and the other
  cases that its assertions name. The bench asks for the reciprocals at least 16 cycles
  apart. It keeps two rows in flight and answers each packet with the next pair after one
  to five cycles, and half the time it places that pair a chosen 0 to 12 cycles after the
  other slot's next pair, holding that one back where needed. It fills the cell queues at
  random and models the busy and idle bits, the staging port and the cells' measure
  packets (held levels, answered in random order and delay). While a slot is busy the
  cells show only part of its size bits, and once it is free one random cell shows all of
  them. The bench keeps its own copy of the factor row headroom table, shows the cells'
  new size bits after every rotation (only part of them while the slot is busy) and those
  of the block fold's update pass, pulses ``mv_start`` and ``clr_start``, writes 40 rows
  through the solve's port and compares the boundary's table with its copy after each step
  and after every block (13 checks, 403 rotate packets that shift R, 29 of them stopped at
  -128). It compares every packet, ``bc_xshift`` and ``bc_rshift`` included, and
  reciprocal bit for bit and checks that each reciprocal comes 15 cycles after its
  request. It checks every pair that enters stage A against the reservation rule: a wait
  of one cycle exactly when the other slot's pair entered in its first possible cycle or
  an even 2 to 10 cycles before it, and never more. It also checks the order rule on every
  packet of the later row, that nothing goes out while a cell is full, that ``row_done``
  and ``blk_done`` come after the cells are done, that no hh_update comes before every
  measure packet and that ``blk_cut`` pulses once for each pivot with a cut. The run fails
  unless every distance from 0 to 12 cycles, a wait on a tie, a wait on a reservation and
  a fresh result at the limit of the budget assertion occur. Seed 1 gives 3,341 checks
  (711 pair entries, 86 columns with a cut), 111 pairs that waited one cycle (2 of them on
  a tie), 96 results at the budget limit and 15 to 23 cycles from pair to broadcast.
- ``tb_array.sv`` connects the boundary cell with the four rotation cells and their banks,
  a model of S1 and a sequencer that loads and starts rows into both slots. ``gen_array.py``
  gives ten rows into a cleared factor and an IMU block, then seven more block folds, each
  built from the model for one finding of the review of the block fold (design review,
  section Review of the block fold with row pivoting): exchanges at the first and the last
  block column, a fold after a core reset, a structural zero, the floor setting e_new,
  rows at spread exponents with h up to 17, a tie between two block rows, and a row cut at
  127, and four rows of 2 to 8 bit mantissas among the rows, whose rotations and swaps
  shift x. The generator stops when a case no longer holds its condition. After every fold
  every bank word is read back through the solve port and compared, with the block's S1
  words, every measure and shift field and the ``blk_cut`` pulses, and the boundary's
  factor row table is compared with the model's headrooms after the rows and after every
  block. The bank loads bypass the table, so the bench writes each loaded row's headroom
  through the solve's port. No row of this bench lies below its grid when it is folded
  into, so the shift of R by the real cells is seen only in the cell bench and in the
  top-level case low_factor_rows. A block of 39 pivots
  takes 38,900 to 42,000 cycles. ``make array-dense`` folds 64 dense rows
  (``DENSE_ROWS``) into a full factor loaded through the bank ports and gives 3,833 cycles
  a row (rows 3 to 64, rows loaded as soon as their slot is done). In every run the bench
  checks that no rotation cell takes a packet into a full queue and that every finished
  word is written before the next word's first result, and it prints the cycles with a
  full queue. It also measures the recurrence of every pivot pair at the ports, from the
  diagonal read (one cycle before ``pp_valid``) to the end of the ``bc_valid`` cycle of
  that pivot, and the pair's wait until no cell shows its slot busy, as ``FIGURE`` lines
  that never fail the run. At seed 1, ``make array-dense`` gives 5,375 of 5,376 pairs
  above 18 cycles, 74 on average and 144 at most, with intake waits up to 127 cycles, and
  ``make array`` gives 42 of 872 above 18 and 101 at most. Even a pair that does not wait
  for its slot reaches 18 cycles, because ``cell_slot_busy`` is registered, and up to 21
  when the order rule or ``cell_full`` holds its result.
- ``make negative`` must fail 21 times and does: the float check with skips decided on
  the arrival value, with x held at its arrival exponent and with the block fold of release
  1.0 (a block led by a row 2^17 times heavier than the factor, 0.071 against 2e-5), the
  bench with x held at its arrival exponent (340 misses), with x kept from falling below
  its arrival exponent (252 misses), with the seed rounding made a truncation (169 misses),
  with the order rule one pivot early (96 misses), with the
  budget assertion one cycle tighter (the assertion fires), with a tie won by the
  later candidate (263 misses), with sR or cX taken at the unshifted x exponent (668 and
  157 misses), with ``bc_xshift`` held at 0 (193), with the swap's diagonal not shifted
  (35), with no stop of the shift at -128 (31), and, for the factor row, with stage C taking
  e_d in place of e_d - g, with ``bc_rshift`` held at 0, without the wait for the other
  row's record (3 misses at seed 1, a narrow margin), without the move of the table, with
  the solve's table write ignored and with the block fold's pair not shifted, and with the
  skip flag of slot 1's hold register inverted (77 misses), a mutant that the top-level
  bench does not catch.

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

For pivot j with d = R(j,j) at e_d and x = x(j) at e_x, the row in flight has headroom h.
With L the bit length of the OR of abs(v) over the row's entries (abs(v) - 1 for a negative
v), h = max(0, 20 - L), cut so that e_h = e_x - h stays at -128 or above. A rotate or swap
packet carries h in ``bc_xshift``, and every cell shifts the row's x entries left by h as it
reads them, which puts the row on the grid e_h with three bits of headroom. Factor row j
has its own headroom g by the same rule, taken over the row's entries with z at e_d and
cut so that e_g = e_d - g stays at -128 or above. The packet carries g in the field
r_shift, and every cell shifts R(j,k) left by g as it reads it, which puts the factor row
on the grid e_g. S, E and the lane products are formed from the normalized d and x, so
neither shift changes them.

- x = 0 gives a skip: cR = cX = 2^20, sR = sX = 0, diag = d, e_new = e_d, and the row keeps
  e_x. Neither row is shifted. The current x(j), after the fill-in of the earlier pivots,
  decides; the value at arrival never does.
- d = 0 and x != 0 gives a swap: cR = cX = sX = 0, sR = sign(x) 2^20, diag = abs(x) 2^h,
  e_new = e_x' = e_h. A zero diagonal belongs to a zero factor row, so the row takes x
  exactly on its own grid, the diagonal stays positive and x becomes zero. The shift by g
  of the zero row has no effect.
- Otherwise S and E come from the aligned sum of d and x^2, and the new row exponent is
  e_new = min(127, max(E + 1 - k, fit(e_g), fit(e_h))), with
  fit(e) = e + min(0, e_n - E + k + 1) for the lane's normalized exponent e_n. E + 1 - k
  puts the new diagonal in [2^21, 2^22). fit(e) is the lowest exponent at which that input
  row, times its coefficient, still fits, so the row exponent falls only when the row's own
  coefficient is small.
- The incoming row's x exponent becomes e_x' = min(127, max(fit_c(e_h), fit_s(e_g))),
  with fit_c(e) = e + min(0, e_dn - E + k + 1) and fit_s(e) = e + min(0, e_xn - E + k + 1)
  for the normalized exponents e_dn of d and e_xn of x.
- cR = coef(d, e_g - e_new), sR = coef(x, e_h - e_new), cX = coef(d, e_h - e_x'),
  sX = coef(x, e_g - e_x') and diag = sat24(rnd_shift(U0 T, 23 + k + e_new - E)).

With c = D/r and s = X/r for the values D, X and r = sqrt(D^2 + X^2), these are
c 2^(20 + e_g - e_new), s 2^(20 + e_h - e_new), c 2^(20 + e_h - e_x') and
s 2^(20 + e_g - e_x'). All four stay within 2^20 up to rounding, unless e_x' is clamped
at 127.

The x exponent takes the fit test of the new factor row with the roles of the two rows
exchanged. The incoming row enters x' scaled by c and the factor row scaled by s, so x
moves up when s R would not fit at e_x and moves down when c is small.

The fall is needed when the incoming row is far heavier than factor row j. Then c is small
and both terms of x' are of the factor row's size, so at the heavy row's exponent x' would
keep only the few bits above that grid, and every later pivot of the row would carry the
loss into the factor. The rise is needed because a row swapped into an
empty factor row keeps its own exponent. A row whose leading entry is far below its largest
entry then leaves a small diagonal at a large exponent, and a later row with x(j) far above
that diagonal gets s near 1, so x' takes over the large entries of the factor row. With e_x
held for the whole fold, sX = s 2^(20 + e_g - e_x) was large or past the Q3.20 range, and
x' saturated although its entries would have fitted at a higher exponent. The factor is
cleared after every core reset, so the first rows after a reset meet this case.

Every x entry k > j of the row is rotated by the same packet, so all of them move to e_x'
together, and x(j) becomes zero. The boundary broadcasts e_x' in ``bc_xexp``, every cell
takes it as the slot's x exponent, and the pairs of later pivots carry it in ``pp_x_exp``.
The boundary forms e_x' in stage S1 beside e_new, with the sums e_d + e_xn - E and
e_h + e_dn - E formed one stage earlier, and folds it into the cX and sX shifts of stage
S2, so the pipeline keeps its 16 cycles.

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

The fit tests bound each term as if the input row filled its grid. A row in flight whose
entries lie well below its grid, on arrival or because they cancel, would otherwise keep
that coarser grid for many pivots, and the lighter factor rows it takes over would lose
the bits below it. The shift by h puts the row on its own grid before every rotation, so
the fit tests and the coefficients see the row at its size. The row keeps three bits of
headroom on that grid, two of them for the sum of the two terms of the rotation, because
one bit was seen to saturate that sum in the workload case. The shifted x fits in 24 bits,
because its largest entry lies below 2^20.

h needs every entry of the row as the previous rotation left it, so a pair waits at the
boundary's intake until no cell has work of its slot left (section Pair intake and order).
Each cell keeps 20 size bits per slot, bit i set when an entry reaches 2^i in magnitude,
over the x results since the slot's last rotate packet and the load words since the first.
The boundary ORs them over the cells, and the highest bit set gives L. This wait lengthens
the recurrence past its 18 cycles (plan, section Recurrence budget).

The factor row is shifted by g because it can lie as far below its grid. SOLVE_APPLY
clears z, so a factor row whose z was its largest entry keeps the exponent that z set while
its other entries lie up to 19 bits lower, and cancellation in a rotation leaves rows low
as well. Taken at the stored exponent, such a row would keep a row in flight of about its
own weight on the coarse grid, and the fold would lose ten bits or more.

Three cases show the shifts at work (section Accuracy of the increments, figures from
``make accuracy`` and ``make accuracy-bad`` at commit adeb3ce):

- short_mantissas folds 10 rows at exponent 20 whose mantissas have 2 to 8 bits into a
  full factor. It meets its bound at 0.0027 of it, and misses by 97 times without the
  shift by h.
- heavy_rows_shrink, whose heavy rows shrink to 13 to 15 bits within their first pivots,
  meets its bound at 0.044 of it and misses by 1.9 times with neither row shifted.
- low_factor_rows folds dense rows into factor rows that SOLVE_APPLY left 13 bits or more
  below their grid. Its second solve meets its bound at 0.0060 of it and misses by 3.4
  times without the shift by g.

Reciprocal
~~~~~~~~~~

For the solve, 1 / (m 2^(e-22)) is (m_inv, e_inv) with m_inv = sat24(rnd_shift(P(sign(m)
2^22), 23)) from the root of the aligned sum of m alone, and e_inv = k - E. The magnitude of
m_inv is in (2^21, 2^22]. When k - E > 127 the result is (sign(m) (2^23 - 1), 127), and m = 0
gives (2^23 - 1, 127).

Householder parameters
~~~~~~~~~~~~~~~~~~~~~~

The block fold follows the note Block fold with row pivoting, which had its own design
review. Every block row i has its own exponent e_i, which is e_b at the first pivot and is
then kept in the boundary. For pivot p, d = R(p,p) at e_d and the block entries b_0 .. b_14
at e_0 .. e_14, let n be the norm of the pivot column and sigma = sign(d). The reflection
takes the column to +n e0, so for a later column k with a0 = R(p,k) and block entries a_i:

- R'(p,k) = (D a0 + sum b_i a_i) / n,
- g = R'(p,k) + sigma a0,
- B'(i,k) = a_i - b_i g / (n + abs(D)).

Bit rules, all in ``hh_params`` of ``model/srif_arith.py``:

- All b_i zero: skip. This is decided before the exchange.
- Otherwise factor row p is taken at its headroom g (section Givens coefficients). d
  becomes d 2^g at e_d - g, which the rules below take as d and e_d, and the cells shift
  every R(p,k) left by g as they read it. g is the field r_shift in bits 84:80 of vector
  packet 7.
- The candidate of highest rank (e - s, abs(v) 2^s), s = lead_shift(v), becomes the
  pivot. d wins a tie, then the lowest row index. A winning row t is exchanged with the
  factor row, d with b_t and e_d with e_t, so d is never zero after it.
- Live rows have b_i non-zero after the exchange. e_rest is their largest exponent, and
  the squares are summed as rnd_shift(b_i^2, min(63, 2 (e_rest - e_i))).
- S and E from the aligned sum of d and the squares at e_rest, floor = max(e_d, e_rest)
  (e_d with no live row), e_new = min(127, max(E + 1 - k, floor)), diag =
  sat24(rnd_shift(U0 T, 23 + k + e_new - E)).
- c0 = coef(d, e_d - e_new), c_i = coef(b_i, e_i - e_new), g0 = sat24(c0 + sigma
  rnd_shift(2^20, e_new - e_d)).
- The denominator is formed at the root's own exponent e_m = sat_exp(E + 1 - k): m =
  sat24(root + rnd_shift(abs(d), e_m - e_d)), where root is the diagonal at e_m. It goes
  through the reciprocal at e_m, giving (m_inv, e_inv).
- W_i is the bit length of abs(b_i) and W the largest. u_i = sat24(rnd_shift(b_i m_inv,
  W_i)), and the cells shift u_i G by u_shift_i = W - W_i.
- g_shift = min(63, max(0, 44 - W - e_new - e_inv)).

The cell's two passes over one later column, with every product exact and r and a_t
exchanged first where a row was exchanged:

- P = sum c_i a_i over the 15 block entries,
- R'(p,k) = sat24(rnd_shift(P + c0 a0, 20)), at e_new,
- G = rnd_shift(P + g0 a0, g_shift + h), with h the smallest shift that brings abs(G)
  below 2^23,
- w_i = a_i 2^20 - rnd_shift(u_i G 2^h, u_shift_i), the second term limited to
  +-(2^62 - 1).

The measuring pass keeps L_i, the largest bit length of abs(w_i) over all later columns of
all cells. The row then moves to e_i + delta_i, delta_i = clamp(L_i - 42, -20, 43) cut to
the exponent range (0 for L_i = 0), and the update pass writes B'(i,k) =
sat24(rnd_shift(w_i, 20 + delta_i)). The largest entry of each row so comes back with
one bit of headroom, whatever the reflection took out of it.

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
x exponent e_x'     1.2e-6       3.8e-7       7.0e-7        5.0e-7        0
==================  ===========  ===========  ============  ============  ===========

The block gives 7.5e-7. With the x exponent held, seeds 2 and 3 give 15 and 9.5 percent on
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

The bound follows from the number format. The 24-bit entries of a factor row share one
exponent, so each entry is rounded at the row's scale, to within about u = 2^-22 of the
row's largest entry (z included), whatever its own size. The diagonal can lie well below
that entry, because the fit tests keep it below 2^21 where z or an off-diagonal entry is
far larger. With gamma = n u for n = 84, the fold and the back-substitution each
contribute gamma, so for a solve whose rows are consistent and whose every observed state
keeps a diagonal of at least 2 x 10^-2 of the largest entry of its column in double
precision::

    max |d - d_ref| <= 2 n u max( |R^-1| s )

    s_i = max( max_k |R(i,k)|, |z_i| ) (1 + sum_{k >= i} |d_ref,k|)

where R, z and d_ref are the double-precision factor, right-hand side and increments, and
i and k run over the observed states. s_i is the largest magnitude in row i of [R z] times
one plus the sum of the increments' magnitudes from state i on. The rounding of z_i acts on
the solve directly and that of R(i,k) through d_ref,k, both at the row's scale.

The right side grows with the case's own conditioning. Rows that disagree leave a
least-squares residual, and the rounding of those rows acts through it with a term that
grows with the square of the conditioning, which the bound leaves out. Below 2 x 10^-2 the
rounding of a row is no longer small against the diagonal, a first-order bound does not
hold, and the reference is undecided.

``make accuracy-weak`` (outside CI, about eight minutes) derives that figure. It folds
1,000 random sets of five consistent frames through the model and the double-precision
factor, each frame 2 to 30 rows from first columns 0 to 27, dense or at 30% density, at
row exponents -6 to 6 with mantissas of 15 to 21 bits, and SOLVE_APPLY after each. At
commit adeb3ce, 644 of 4,964 solves missed the bound, none with its least diagonal above
1.7 x 10^-2 of its column, and the 161 solves at 2 x 10^-2 and above met it with at most
0.030 of it. Double precision left 36 more solves undecided.

The check applies the bound to every solve of the table all the same, and fails only where
double precision cannot resolve an observed diagonal (below 10^-12 of its column). The
heavy cases have more rows than states, so their rows disagree, and imu_block, marginalize,
staging_full_keyframe, heavy_rows, heavy_rows_shrink, short_mantissas and zero_row_flags
hold states whose diagonals lie below 2 x 10^-2 of their columns. Their passes are outside
the claim. The marginalize case has a prior on every state, so its reference is decided.

=========================  =========  ==========  ==========  ===========
solve                      largest d  error       bound       result
=========================  =========  ==========  ==========  ===========
workload                   1.22       8.0e-6      7.2e-3      pass
sparse                     0.48       9.8e-7      4.0e-4      pass
zero_pivot, three solves   1.33       4.3e-6      1.9e-3      pass
imu_block                  0.50       9.1e-4      6.4e-1      pass
marginalize, both solves   0.50       1.8e-4      4.6e-1      pass
staging_full_keyframe, 1   0.49       4.9e-6      2.3e-3      pass
heavy_rows                 0.71       1.6e-4      1.8e-2      pass
heavy_rows_shrink          0.44       5.9e-4      1.3e-2      pass
short_mantissas            0.86       7.5e-5      2.8e-2      pass
low_factor_rows, 0         1.55e5     9.1e3       1.5e6       pass
low_factor_rows, 1         0.031      5.7e-6      9.5e-4      pass
=========================  =========  ==========  ==========  ===========

These figures are from ``make accuracy`` at commit adeb3ce, and a row for several solves
gives the largest d and error and the least bound among them. The two heavy cases fold 84
dense rows at exponent 0, whose mantissas take 15 to 21 bits, and then 10 such rows at
exponent 16, and solve, with two sets of random rows. short_mantissas folds the same 84
rows after four empty frames and then 10 rows at exponent 20 with mantissas of 2 to 8
bits. low_factor_rows opens with three empty frames, folds 42 rows over states 0 to 41 at
exponent 0 with state mantissas of 2 to 8 bits and a 21-bit z, and solves with SOLVE_APPLY.
It then folds 84 dense rows at exponent -10 with mantissas of 15 to 21 bits, which agree
exactly with d = 0 on states 0 to 41 and d_k = n_k/128 on the rest, and solves. Every
solve of ``make accuracy`` passes with at most 0.044 of its bound, and no solve is listed
as a miss. The check fails when a listed solve passes, so that a fix also removes its
entry.

``make accuracy-bad`` folds six inputs that must miss the bound, and at commit adeb3ce each
of them does:

=============  ==================================================================
error / bound  input
=============  ==================================================================
2.2            workload, one increment of the first solve moved by 2^17 LSB
1.33           imu_block by the rules of release 1.0, every block row at the one
               block exponent e_b (``model/block_fold_trials.py 0``)
21             heavy_rows with an x exponent that never falls below the row's own
1.9            heavy_rows_shrink with neither the row in flight nor the factor
               row shifted onto its own grid
97             short_mantissas without the shift by h
3.4            low_factor_rows, second solve, without the shift by g
=============  ==================================================================

The trials that led to the present rules are in the run record Increment accuracy against
a double-precision solve.
