Chachalaca-SRIF design review
=============================

The plan was reviewed before design work by reviewers who had no part in it and who had
only the requirements and the plan. They worked concrete cases through it and reported
faults with a failing case. A second review of the plan followed with five more cases.
Each finding below was checked against the plan, and the plan was fixed. The last column
names the bench run (Chachalaca-SRIF verification, section Runs) or the flow run that
covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - R = [[2,0,1],[0,2,0],[0,0,2]], x = [1,0,0]: pivot 0 fills x(2) with -0.447; skipping column 2 because x(2) was zero on arrival gives R'R(2,2) = 4.8 instead of 5
     - skip only the columns before the first non-zero entry, and after that a pivot only when the current x(j) returned by its cell is 0
     - ``check_fold`` in the model; bench run sparse
   * - R2
     - serious
     - three cells need 4,872 cycles a row (8.1 ms a frame), and "nearest 50,000 cells" would pick three
     - NUM_CELLS is 4 to 6, four being the floor; if four place above 50,000 the size is corrected
     - trial-synthesis run record; bench run workload (row_cycles)
   * - R3
     - serious
     - wptr = 7, rptr = 5, core reset alone sets rptr = 0: the read side sees seven entries in a four-entry FIFO
     - either reset clears both pointers and their synchronized copies, imu_ready waits for both
     - bench runs reset_core, reset_imu
   * - R4
     - serious
     - gated pipelines see no clock edge in reset, so valid bits stay X after release
     - every clock gate is forced open in reset, and the reset outlasts the deepest gated pipeline
     - four-state run after reset; gate-level runs from random starts
   * - R5
     - serious
     - the first row after reset reads R(0,0) from an uninitialized bank
     - the cells clear every bank word after each core reset before the first pivot
     - bench run reset_core
   * - R6
     - serious
     - a one-cycle clk_cfg strobe is seen on two clk_core edges, so one write queues two commands
     - a clk_cfg toggle sampled in clk_core qualifies every cfg-to-core strobe; core-to-cfg events are held as levels
     - bench runs cfg, reset_cfg
   * - R7
     - serious
     - rows of frame n+1 arrive before the keyframe command and are folded into the old layout
     - frame-start flag in the first row; a queued KEYFRAME takes effect exactly at that row
     - bench run marginalize (command before and after the row)
   * - R8
     - minor
     - a zero-diagonal swap with s = 1 leaves R(j,j) negative for negative x(j)
     - s = sign of x(j), every diagonal positive
     - bench run zero_pivot
   * - R9
     - minor
     - HAxp5, MAJIxp5 and about 25 AOI/OAI families exist only in banned drives; FILLERxp5 is the only one-site filler
     - remap to groups of allowed cells, proved equal
     - ECO run (not built yet)
   * - R10
     - minor
     - clk_cfg enters on its own pin, so the SoC's misalignment appears nowhere in the SDC
     - clk_cfg source latency (min and max) in the SDC, from the integration notes
     - sign-off timing
   * - R11
     - minor
     - bank 0 also holds z, so cell 0 rotates 924 pairs a row
     - the plan states the per-cell bound
     - bench run workload
   * - R12
     - minor
     - an 8-bit seed with a full Newton step takes about 23 cycles
     - cycle allotment in the plan, with the Newton step merged with the coefficient multiplies
     - assertion in the boundary cell on its pipeline's 16 cycles. The recurrence from the
       diagonal read misses its 18 cycles, because a pair waits for the size of the row in
       flight, and the array bench measures it (plan, section Recurrence budget)
   * - R13
     - minor
     - 69 um beside bank B0 for about 281 pins
     - west pins above the bank row, on M4 and M6
     - floorplan check
   * - R14
     - minor
     - one feed point per bump reads 4 to 5% of drop
     - each bump is a 16 um pad of feed points
     - sign-off ir (not run yet)
   * - R15
     - minor
     - z is not defined after a solve, so a host that applies each increment gets it again
     - SOLVE leaves z; SOLVE_APPLY clears it
     - bench run solve

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - an interval closed by the keyframe command takes 12 samples from after a 33 ms exposure when the frame's first row arrives at 45 ms, and the host cannot read the deltas it needs for the residual
     - ``interval_end`` flag on the last sample before each exposure; the command names the closed interval; DELTA_SEL and DELTA_DATA
     - bench run imu_block (deltas read before the command)
   * - S2
     - serious
     - a solve at the head of the queue runs after 600 of 1,500 rows, or waits for a frame-start row that never comes
     - ``frame_end`` flag; a solve covers every row up to the last frame-end row and none after
     - bench run solve_open_frame
   * - S3
     - serious
     - a frame-start row waits with S1 full and S0 holding 58 free words; the IMU block needs 120 and the array hangs
     - S1 words 126 to 245 are reserved for the IMU block and never given to rows
     - bench run staging_full_keyframe
   * - S4
     - serious
     - rst_imu_n asserted just before a clk_core edge clears some pointer bits on this edge and some on the next, so the FIFO looks non-empty
     - two plain flops after each reset synchronizer's cleared flops, so both edges are synchronous in every running domain
     - timing of the synchronized resets; crossings check; reset runs
   * - S5
     - serious
     - a core reset after beat 10 of a 22-beat row lets beats 11 to 22 fold as a row with columns 0 to 39 zero
     - after a core reset ingest drops beats until the first beat of a frame-start row
     - bench run reset_core

Review of the block fold with row pivoting
------------------------------------------

The note Block fold with row pivoting changes the block's number format and the array's
schedule, so it was reviewed in the same way by a reviewer who had only the requirements,
the note and the sections of the array note that it changes. The reviewer worked each case
with a literal model of the rules and a double-precision reflection. The note was then
fixed, and its rules then went into the model and the RTL. The last column names the
bench cases that cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - after a core reset d = 0 at every pivot; at the fifteenth pivot the last live block row wins, the column is then all zero and the skip rule sends nothing, so the state loses its information
     - the skip is decided on the block entries before the exchange; an exchange that leaves no live row is still sent, with zero c_i and u_i
     - accuracy check on reset_imu (1.4e-4 against 1.5e-2); array bench case reset (d = 0 at every pivot, an exchange that leaves no live row)
   * - B2
     - serious
     - "live rows" read as all 15: a zero pivot entry in a row at exponent 30 sets e_new = 30 and the diagonal to 0 instead of 0.32
     - live rows are those with b_i non-zero after the exchange
     - array bench case zero (a zero pivot entry in a row 16 exponents above e_new)
   * - B3
     - serious
     - one W for rows at different exponents: the exchanged prior row sets W = 22, u_2 keeps 10 bits and B'(2,k) is off by 701 LSB; rows 20 exponents apart need h = 17, beyond a 4-bit h
     - u_i normalized row by row, with its shift in the vector; h is an 8-bit field and is not cut
     - accuracy check (imu_block 9.7e-5, attempt 6 gave 1.2e-4); array bench case spread (h up to 17)
   * - B4
     - serious
     - d = 5, b = 3, later entries 2^22 and -2^21 at exponent 0: the denominator from the floored diagonal is 11 against 10.83, B'(1,k) is off by 28,572 LSB and the column loses 1% of its norm
     - the denominator is formed at the root's own exponent
     - array bench case floor (e_new 0, root at -19); floating-point fold check, block led by a row 2^17 times heavier
   * - B5
     - serious
     - about 110 bits a pivot (15 bit lengths back, 15 shifts out, the exchanged row) have no packet; the update sum needs 63 bits against the cell's 53; the S1 exponent bits are stale
     - measure and shift packets, a 63-bit update sum, exponents held in the boundary from the first pivot
     - cell and boundary unit benches (every measure and shift packet bit for bit); array bench
   * - B6
     - minor
     - the block fold, move and solve take 48,100 cycles, so rows at the old limit of 3,880 give a 6.518 ms frame
     - rows at most 3,868 cycles; the frame allowance and the bench's assertions change with it
     - bench run workload (3,780 now); the new limit goes into the limits with the RTL change
   * - B7
     - minor
     - the shift formula gives -20 for a row with no later entries, against the text's "keeps its exponent"
     - L_i = 0 gives a shift of 0
     - model; cell bench (cells without a later column answer with zeros)
   * - B8
     - minor
     - -2^23 and 2^23 - 1 in two block rows at one exponent tie, and the two choices give different bits
     - the lowest row index wins
     - array bench case tie; boundary bench (d tied with a row, two rows tied)
   * - B9
     - minor
     - e_i = 120 with L_i = 61 cuts the shift at 7, and the row saturates without a flag
     - the boundary pulses ``blk_cut`` and ERROR[5] keeps it
     - array bench case cut (one row cut at 127, one pulse); boundary bench (cuts at 127 and -128)

Review of the area recovery
---------------------------

The plan's change for the area recovery (the boundary's coefficient pipeline on three
shared multipliers, and the rotation cells with gated register groups and three-entry
queues) was reviewed before the RTL by a reviewer who had no part in it and who had the
requirements and the changed sections of the array note. The reviewer worked the cases
with the reservation table and the cells' queue rules: back-to-back pairs of two rows at
columns 80 to 83, a reciprocal request meeting pairs, a block fold column, a core reset in
the middle of a pair, the queue's almost-full margin against the broadcast latency and the
cycle budgets. The plan was fixed where the last column but one says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - serious
     - block fold column: with three multipliers the reciprocal of the denominator returns while the coefficient passes are still entering, before the step that waits for it, so a result kept as a one-cycle pulse is lost and the column never ends
     - the reciprocal's result is kept as a level from its arrival until the next column, and the update products start once it is set
     - boundary bench (four block folds from the model, every packet compared); array bench (eight block folds); bench case imu_block
   * - A2
     - moderate
     - the denominator's reciprocal is ready while passes enter two every six cycles, finds their cycles reserved and waits; the rule that a reciprocal enters stage A in the cycle after its request then fails
     - the denominator's reciprocal takes priority over the passes, which wait until it has entered; the entry assertion covers only requests on ``rcp_valid``, which never meet a reservation
     - boundary bench (400 reciprocals, each result 15 cycles after its request); intake assertions of the boundary in every bench run
   * - A3
     - moderate
     - operands selected among several stages in front of each shared multiplier lengthen its first stage, which was already the boundary's latest path in release 1.1
     - each multiplier has its own operand registers, loaded by the stage that uses it, and the constant select is registered beside the partial products
     - synthesis estimate (met by 5 ps); routed run 24 (setup +29.7 ps at SS)
   * - A4
     - moderate
     - the enable of each packet queue entry's clock gate decodes ``bc_valid`` and the write pointer, so the broadcast from the boundary reaches a gate enable, whose setup comes early
     - none in the RTL. The enables were timed in routed run 24 instead: the queue gate enables have +408.7 ps at SS and the worst gate enable of the block +89.2 ps, so the broadcast does not bind there. The review's alternative (open the free entry's gate every cycle) would clock the entries while idle
     - routed run 24, timing of every clock gate enable
   * - A5
     - moderate
     - about 250 new clock gates split the register tree into many small leaves, so more scan links join flops on different leaves, and hold buffers and the clock tree grow
     - the scan chains are stitched again after the clock tree, leaf by leaf from the latest arrival to the earliest (Floorplan note, section Scan)
     - runs 23 and 24: 19,884 hold buffers before the new stitch, 4,952 after; gate-level scan shift on every chain
   * - A6
     - minor
     - with the reciprocal first a block fold column takes about 34 cycles more, and the three-entry queue about 5 more, about 1,500 cycles a block
     - none needed; the frame keeps 158,000 cycles of margin
     - bench case imu_block (block_cycles 62,184 against 62,148); frame formula
   * - A7
     - minor
     - a three-entry queue's pointers no longer wrap by themselves, so a 2-bit pointer reaches the unused index 3
     - the packet and write-back queue pointers wrap explicitly from 2 to 0
     - cell bench queue monitors; array bench (no packet into a full queue)
   * - A8
     - minor
     - a write-back descriptor lives 12 cycles from the word read to its write, and the write can be held two cycles by pair reads
     - three descriptors, and the finished word is written from the output word while the next word's first result is at least four cycles away
     - array bench check that every finished word is written before the next word's first result
   * - A9
     - minor
     - the Size section still argued for eleven multipliers and 42,000 cells
     - rewritten with the sharing and the counts taken from synthesis
     - plan, section Size
   * - A10
     - minor
     - the text named two entry points of the pipeline and left open which probe uses a multiplier
     - one entry point (stage A), and only the probe of d uses a multiplier
     - plan, section Multiplier sharing

The reviewer also worked seven cases that the plan survived: two pairs arriving 0 to 12
cycles apart wait at most one cycle; reciprocals of the solve come more than 16 cycles
apart; the three-entry queue never overflows on the dense workload (3,719 cycles a row in
the array bench); a core reset in the middle of a pair leaves no multiplier cycle taken;
the frame comes to about 5,693,200 cycles against 5,850,000; the Newton schedule keeps its
products on even cycles; and dropping the negated-r register changes no result.
