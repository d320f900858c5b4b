Chachalaca-SRIF verification
============================

The top-level testbench ``tb/srif_tb.sv`` is self-checking and is written from the
interface note and the plan, without reference to the RTL's internals. It instantiates the
design once, as ``dut``, with its default parameters, and drives it only through its
ports. Each run reads one case folder, plays its script against the design, and compares
every increment beat and every register read with the values that the bit-exact reference
model in ``model/`` gave for the same stimulus.

The cases are written by ``tests/gen_cases.py``, which builds each scenario, feeds it to
``model/srif_model.py`` in script order, and writes the folder. The files are committed
with their generator, and each one begins with a comment line that names it. We rebuild
them with::

    python3 tests/gen_cases.py            # every case
    python3 tests/gen_cases.py solve cfg  # some cases

Because the bench compares against the model bit for bit, it says nothing of how close
the model's increments are to the filter's exact answer. ``make accuracy`` measures that
for every solve of the cases against a double-precision solve of the same rows (array
note, section Accuracy of the increments). A solve that misses its bound is listed there
as a miss. The ratios by which the bad inputs of ``make accuracy-bad`` miss it are given
there too.

Building and running
--------------------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it from the
project root once for each run below, with ``+period_ns=1.111`` appended. A run passes
when its last line is ``BENCH PASS`` and no ``BENCH FAIL`` line, ``$error`` or failed
assertion appears. The bench also runs in the four-state simulator, where the X checks
below take effect. A build by hand looks like this, with the kit's cell models added for
the clock gate::

    verilator --binary --timing -Wno-fatal --top-module srif_tb -Mdir /var/cache/srif-build/bench/obj \
        tb/srif_tb.sv rtl/*.sv tb/models/*.v \
        -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    /var/cache/srif-build/bench/obj/Vsrif_tb +test=workload +period_ns=1.111

Plusargs:

========================  ===========  ==============================================================
plusarg                   default      use
========================  ===========  ==============================================================
``+test=NAME``            (required)   case folder ``tests/cases/NAME``
``+period_ns=P``          1.111        clk_core period; clk_cfg is twice it
``+case_dir=D``           tests/cases  where the case folders are
``+seed=N``               1            seed of the gaps in the streams and of inc_tready
``+inc_stall=P``          0            percent of cycles with inc_tready low (``STALL`` overrides)
``+meas_gap=P``           15           percent of beats preceded by an idle cycle (``GAP`` overrides)
``+imu_gap=N``            0            clk_imu cycles between samples (``GAP`` overrides)
``+watchdog_cycles=N``    2000000      watchdog in core cycles (``LIMIT`` overrides)
``+trace``                             print every script step with its cycle
========================  ===========  ==============================================================

Clocks and resets
-----------------

clk_core toggles at ``+period_ns``. clk_cfg is generated in the same process with twice
the period, so its rising edges fall in the same time step as every other rising edge of
clk_core. clk_imu runs at 5.0 ns and starts 1.37 ns late, so its edges drift against the
core clock. All three resets are held low for the first 48 core cycles. A mid-run reset is
asserted between clock edges and released just after an edge of its own domain.

The AXI4-Lite master drives 100 ps after a clk_cfg edge and samples 100 ps before the next
one, so no handshake depends on the order of processes within a time step. The stream
drivers and the increment monitor work on the clock edge with nonblocking assignments.

Checks
------

Besides the script's own comparisons, these checks run in every case:

- Every increment beat is compared in order with ``expect_inc.hex`` as it is taken. A beat
  beyond the file fails at once, and at ``END`` the number of beats must equal the file.
- An increment beat must stay unchanged while inc_tready is low.
- No port accepts a transfer while the logic behind it is in reset. From the sixth edge
  of a domain clock after a reset pin falls until the pin rises, meas_tready and
  inc_tvalid are low in core reset, cfg_awready, cfg_wready and cfg_arready are low in
  core or cfg reset, cfg_bvalid and cfg_rvalid are low in cfg reset, and imu_ready is low
  in IMU or core reset. The six edges cover the reset synchronizers.
- imu_ready stays low for the first two clk_imu edges after both IMU-side resets are
  released, because the FIFO pointers must be cleared on both sides first.
- No write or read response arrives without an access that owes it, so a response left
  over from before a reset fails.
- After the first reset has acted (16 core cycles), no control output is unknown:
  meas_tready, inc_tvalid, imu_ready, the AXI4-Lite ready and valid signals, and inc_tlast,
  cfg_bresp and cfg_rresp while their valid is high.
- A watchdog ends the run after the case's ``LIMIT`` in core cycles (2,000,000 when the
  script sets none). A run also ends 2,000 core cycles after its first failure, which
  keeps failing runs short.

Case files
----------

A case is a folder ``tests/cases/NAME/`` with these files. Every number is hexadecimal
without a prefix. A line that begins with ``#`` is a comment.

=================  ==========================================================================
file               lines
=================  ==========================================================================
meas.hex           one beat: ``TDATA TUSER TLAST`` (32, 4 and 1 digits)
imu.hex            one sample: ``DATA`` (40 digits)
expect_inc.hex     one increment beat: ``TDATA TLAST`` (16 and 1 digits)
script.txt         host steps, one a line, run in order (below)
=================  ==========================================================================

Script steps:

============================  ===============================================================
step                          action
============================  ===============================================================
``W A D``                     AXI4-Lite write of D to A; the response must be OKAY
``WE A D RESP``               write that expects response RESP (0 OKAY, 2 SLVERR, 3 DECERR)
``WS A D S RESP``             write with strobe S that expects response RESP
``WO A D ORDER RESP``         write with AW first (ORDER 1) or W first (ORDER 2), the other
                              two cycles after the first handshake
``WR A D RA RD M``            write of D to A and read of RA offered in the same cycle; the
                              write must be answered first, then ``(data & M) == RD``
``WP A D``                    write whose response is left pending (bready low)
``R A D M``                   read A; ``(data & M) == D`` and the response must be OKAY (with
                              M of 0 the value is printed, not checked)
``RE A RESP``                 read that expects response RESP
``RP A``                      read whose response is left pending (rready low)
``POLL A M D N``              read A until ``(data & M) == D``, failing after N core cycles
``MEAS N``                    hand the next N rows of meas.hex to the row driver and go on
``IMU N``                     hand the next N samples of imu.hex to the IMU driver and go on
``WAIT_MEAS``                 wait until every row handed over has been accepted
``WAIT_ROWS N``               wait until N rows of the case have been accepted
``WAIT_IMU``                  wait until every sample handed over has been accepted
``WAIT_SAMPLES N``            wait until N samples of the case have been accepted
``INC N``                     wait until N more increment beats have arrived
``BEATS N``                   exactly N increment beats have arrived so far
``FULL N C``                  staging full: N rows of the case are accepted within C core
                              cycles, then, after 64 cycles, meas_tready stays low and no
                              further row is accepted for C cycles
``RESET DOMAIN N``            hold rst_core_n, rst_cfg_n or rst_imu_n (DOMAIN core, cfg or
                              imu) low for N edges of its clock; the next step starts in the
                              first cycle after the release
``IMU_RESET N``               hand the next sample to the IMU driver and pull rst_imu_n low
                              50 ps before the clk_imu edge that takes it, for N edges; the
                              sample must be taken on that edge
``STALL P``                   inc_tready low in P percent of cycles from now on
``GAP P N``                   P percent of beats preceded by an idle cycle, and N clk_imu
                              cycles between samples
``LIMIT N``                   watchdog at N core cycles from now
``RATE FIRST LAST N``         poll ROWS until it reaches FIRST and then LAST, and print
                              ``FIGURE row_cycles`` with the mean cycles per row between
                              them; fail if LAST is not reached in N core cycles
``IDLE N``                    wait N core cycles
``SPAN NAME BIT N LIMIT``     hand the next N rows to the row driver, then read STATUS back
                              to back and print ``FIGURE NAME`` with the cycles from the
                              first read with BIT set to the first with it clear; fail if
                              BIT is set at the first read or does not fall within LIMIT
``TIMER``                     start a cycle count
``TIMED NAME``                print ``FIGURE NAME`` with the cycles since ``TIMER``
``MARK NAME``                 print ``MARK NAME`` and the cycle, for the run record
``END``                       wait 200 core cycles, then check that every row, sample and
                              increment beat is accounted for
============================  ===============================================================

A pending response left by ``WP`` or ``RP`` is taken without a check before the next
access, unless a ``RESET cfg`` comes first, after which the bench expects none.

The row driver sends every beat of a row as soon as the previous one is taken, except
for the random idle cycles that ``GAP`` sets. Dense rows have 22 beats (first_col 0, 4, up
to 84), and sparse rows have one beat for each group of four columns that holds a
non-zero entry. The row exponent and the frame flags are only in the first beat, and the
lanes beyond column 84 carry filler, which the block must ignore.

Runs
----

=============================  ==============================================================  ========
run (plusargs)                 what it shows                                                   review
=============================  ==============================================================  ========
+test=workload                 84 rows fill the factor, then 14 dense rows of 22 beats         R2, R11
                               follow. The mean cycles per row from dense row 3 to dense row
                               12 gives ``FIGURE row_cycles N``. The window holds an even
                               number of rows because two rows in flight may finish as a
                               pair, and the last two rows are left out because they drain
                               with no row behind them. The solve that follows gives
                               ``FIGURE solve_cycles``. The run also gives the activity for
                               power.
+test=sparse                   the case R = [[2,0,1],[0,2,0],[0,0,2]], x = [1,0,0] at states   R1
                               40 and 60, rows with late first columns and fill-in, a zero
                               row, a row with a bad beat order and a row outside a frame
+test=zero_pivot               negative x(j) into empty diagonals, directly and after          R8
                               fill-in, and a zero x(j) over an empty diagonal. A second
                               frame fills every diagonal, then sends three pairs of rows,
                               each to an idle block: a row from column 41, 42 or 39 ahead
                               of a row from column 0, with columns 66, 70, 74, 78 and 82
                               zero. The cells fall behind one another by different
                               amounts, so cell 3 takes a skip pair while the rotate pair
                               on the same x entry still waits in its word register, and
                               cells 0 and 3 work the one-pair packets of the last pivots
                               back to back on one store entry. The late rows of these
                               pairs take slot 1. A third frame sends one row from column
                               0 and then the same three kinds of pair, so the late rows
                               take slot 0 and cells 0 and 3 wait on a store entry of
                               slot 0 too. Behind these frames, five one-sample intervals
                               take slots 0 to 4 and a sixth sample opens slot 5, so slot 5
                               is opened while every other slot holds a closed interval;
                               INTERVALS and the length of interval 4 are compared at the
                               end
+test=imu_block                two IMU samples closing an interval while keyframes fill        S1
                               slots 0 and 1, DELTA_DATA of every term, the residual and
                               rotation registers, and a KEYFRAME whose IMU block folds
                               between slots 1 and 2, the longest slot pair, with a row that
                               ties slot 1 to every calibration state. The block gives
                               ``FIGURE block_cycles``
+test=marginalize              six keyframes, so the oldest is marginalized, with KEYFRAME     R7
                               before the frame-start row in frames 0, 2 and 5 and after it
                               in frames 1, 3 and 4, priors on every state, and the IMU
                               block of frame 5 after the move. The move gives
                               ``FIGURE move_cycles``
+test=solve                    SOLVE, SOLVE_APPLY and SOLVE with inc_tready low in 30% and     R15
                               50% of cycles, and rows that arrive during a solve and fold
                               after it
+test=cfg                      back-to-back writes and reads, AW and W in either order, a      R6
                               write and a read in one cycle, partial strobes, SLVERR for
                               read-only registers, bad opcodes and a full queue, DECERR, and
                               COUNTS after every command
+test=reset_core               rst_core_n in mid-traffic with rows and samples in flight,      R5, S5
                               register resets, the factor clear, the dropped rows of the cut
                               frame and the lost samples (the open interval then counts only
                               the two samples sent after the reset), and accesses in the
                               first cycle after release
+test=reset_cfg                rst_cfg_n right after a SOLVE is written, then with a read      R6
                               pending and with a write pending; the SOLVE runs exactly once
                               and no stale response follows
+test=reset_imu                rst_imu_n during a burst of samples, with one sample in         R3
                               preintegration and four in the FIFO; the open interval is
                               kept and closes with the next sample. Then, with
                               preintegration idle and one sample in the open interval,
                               rst_imu_n falls just before the edge that takes a second
                               (``IMU_RESET``). That sample is in the FIFO at the reset, so
                               INTERVALS must still count one, and the interval's deltas
                               and length after one more sample must be those of the model.
                               A solve then shows the factor untouched
+test=solve_open_frame         SOLVE written while frame A is open, after 87 of its 91 rows    S2
                               have folded and with nothing in flight: for 4,000 cycles no
                               increment beat arrives and STATUS shows the SOLVE queued, not
                               running. A's last four rows (two dense, the last with
                               frame_end) then arrive with B's frame-start row and two dense
                               rows behind them, B's KEYFRAME queued behind the SOLVE, and
                               the increments must be those of exactly A's rows; the
                               generator requires them to differ from a solve that stops
                               before the frame-end row, one at the SOLVE's write and one
                               that also takes B's frame-start row. Then SOLVE_APPLY while
                               B's dense rows are in flight and its frame-end row is still to
                               come, with C's KEYFRAME and frame-start row behind it; the
                               last SOLVE shows that z was cleared after B's frame-end row
                               and before C's rows
+test=staging_full_keyframe    a frame-start row waits for its KEYFRAME while 20 dense rows    S3
                               of its frame fill the staging ring behind it (21 slots, every
                               word of every slot holding data) and four more rows wait at
                               the port: ``FULL`` requires exactly 21 rows taken and
                               meas_tready low, at once and again when IMU interval 0 (one
                               sample) has closed, and STATUS shows the row
                               waiting. The KEYFRAME then folds the IMU block of interval 0,
                               whose words go to the reserved S1 words 126 to 245 while the
                               ring is full; every row folds, ERROR stays 0, and the
                               following SOLVE matches the model, which the generator
                               requires to differ from the same traffic without the block
=============================  ==============================================================  ========

Status registers that the block updates a few cycles after an event (ROWS, COUNTS,
TRACK, DROPPED, ERROR and STATUS after a fold or a solve) are read with ``POLL`` and a
limit of 5,000 cycles, so the check does not depend on that latency. Reads in the first
cycle after a reset use ``R``.

IMU preintegration takes about 19,000 core cycles a sample and 26,000 to close an
interval, which is well inside the 1 kHz sample rate but long for simulation. Gate-level
runs and mutants repeat every run many times, so the cases send one or two samples an
interval, integrate them while the array folds rows where they can, and wait for no
time that checks nothing. The twelve runs take about 1.31 million core cycles together,
the longest (zero_pivot, with the interval slots) 241,000. INTERVALS is polled with a
limit of 60,000 cycles for each sample and one more for the close.

The generator checks the model too. In marginalize it replays the traffic with every
KEYFRAME ahead of its frame-start row and requires the same increments. In solve it
requires SOLVE_APPLY to stream the same increments as the SOLVE before it, and the next
SOLVE to stream different ones, since z is then cleared.

An assertion in the boundary cell's RTL holds its pipeline to 16 cycles (R12), from each
pivot pair that is ready at the intake (its slot has no work left in any cell) to its
broadcast, and every run carries it. The wait for the slot comes on top, so the recurrence
from the diagonal read is not held to its 18 cycles. The array bench of the boundary's unit
tests measures it (plan, section Recurrence budget).

Cases beyond the sign-off bench
-------------------------------

The sign-off command runs at most twelve bench runs, which are the ones above. ``make
extra-cases`` (in CI and in the own checks of ``make signoff``) builds the same testbench
on the RTL of design.json and runs these cases too, each of which must end on ``BENCH
PASS``:

=============================  ==============================================================
run (plusargs)                 what it shows
=============================  ==============================================================
+test=heavy_rows               84 dense rows at exponent 0, whose mantissas take 15 to 21
                               bits, fill the factor, and 10 such rows at exponent 16 fold
                               into it, then SOLVE. The x exponent of a heavy row must fall
                               to the factor's size at the pivot where it takes over a
                               factor row. An x exponent that never falls gives other
                               increments and misses the accuracy bound.
+test=heavy_rows_shrink        the same with other random rows, whose heavy rows shrink to
                               13 to 15 bits within their first pivots. With neither the
                               row in flight nor the factor row shifted onto its own grid
                               the solve misses the accuracy bound.
+test=short_mantissas          after four empty frames, 84 dense rows at exponent 0, whose
                               mantissas take 15 to 21 bits, fill the factor, and 10 dense
                               rows at exponent 20 whose mantissas take 2 to 8 bits fold into
                               it, then SOLVE. Each heavy row must be shifted onto its own
                               grid before every rotation, and without that shift the solve
                               misses the accuracy bound.
+test=low_factor_rows          after three empty frames, 42 rows over states 0 to 41 with
                               short mantissas and a 21-bit z, then SOLVE_APPLY, which
                               leaves those factor rows far below their grid. 84 dense rows
                               at exponent -10 fold into them, then SOLVE. Each factor row
                               must be shifted onto its own grid before every rotation, and
                               without that shift the second solve misses the accuracy
                               bound.
+test=zero_row_flags           zero rows with frame flags. Part A ends its second frame on a
                               zero frame-end row, with a flagless zero row inside the
                               frame, and its SOLVE must run. A one-row frame follows, then
                               a zero frame-end row outside any frame, which sets no ERROR
                               bit. After a core reset, part B opens its first frame on a
                               zero frame-start row, whose three rows must fold, and its
                               second on one whose KEYFRAME folds the IMU block of interval
                               0. A zero row with both flags is the third frame. ROWS,
                               COUNTS, DROPPED, TRACK and ERROR are read after each part,
                               and every SOLVE is compared. The limits are 150,000 cycles
                               for part A and 300,000 for part B
+test=solve_stall_end          one frame of priors on every state and 20 sparse rows, then
                               seven solves (five SOLVE, SOLVE_APPLY, SOLVE) with inc_tready
                               high in 5% of cycles, so the last beat of each solve is still
                               waiting when the back-substitution reaches its finish state.
                               After each solve the bench idles 400 cycles and then requires
                               exactly the beats of the model so far (``BEATS``), and COUNTS
                               and STATUS are polled. A solve that ends before its last beat
                               is taken leaves that beat offered again. The first six solves
                               stream the same increments, since a SOLVE leaves z as it is;
                               the last streams zeros, since SOLVE_APPLY left z at zero
+test=reset_error_event        24 rounds, each from a core reset: a KEYFRAME with a one-row
                               frame opens slot 0, the next frame-start row waits for its
                               KEYFRAME, and that KEYFRAME, whose interval holds no sample, is
                               written with its response left pending (``WP``), so that the
                               block is refused with ERROR bit 4. rst_core_n falls 0 to 23
                               core cycles after the write is accepted, one offset a round,
                               and ERROR must read 0 in the first cycle after each release.
                               In one round the event and the synchronized reset fall on the
                               same edge, so an event that the reset does not clear sets
                               ERROR bit 4 after the release
=============================  ==============================================================

The solves of these cases are in ``make accuracy`` too.

Runs from random power-up states
--------------------------------

In the other runs every register of the design starts at zero (two-state) or unknown
(four-state), and both the reset and the four-state rules clear what a reset misses before
it can show. Silicon starts from arbitrary values. ``make power-up`` (in CI and in the own
checks) builds the bench so that every variable of the design without an initial value
starts from a random draw, and runs the case power_up for 16 seeds, each of which must
end on ``BENCH PASS``. The case reads every register the host can read in the first
cycles after the power-up reset (STATUS only for its held bits, since the factor clear
that follows every core reset shows there), waits for STATUS idle, folds one frame of 29
rows and solves, and polls STATUS, ERROR, COUNTS, ROWS, TRACK, DROPPED and INTERVALS.
The RTL's immediate assertions are off in these runs, because their guard, the
synchronized reset, starts from a random value as well: with them on, an assertion of the
boundary cell failed at time 0 at seeds 1 and 4 of the cfg case. The bench's own checks
stay on. At commit d1a9496 every seed passes.

One-line faults
---------------

``make faults-bad`` (in CI and in the own checks) applies each fault in
``tests/cases/faults/`` to a copy of the RTL with ``scripts/apply_fault.py``, builds the
bench on that copy, and requires the named runs to fail with a ``BENCH FAIL`` line of the
given kind. A fault whose line is no longer in the RTL stops the target, and so does a
run that passes or fails for another reason. Both faults passed every test of CI before
these runs were added.

=====================  ==================================  ===================================
fault                  change                              runs that must fail (d1a9496)
=====================  ==================================  ===================================
backsub_finish         the back-substitution's finish      solve_stall_end: from beat 42, the
                       state ends while an increment       last beat of the first solve is
                       beat, the d store write or a bank   offered again
                       request is still out (condition
                       inverted)
no_interval_reset      the sequencer's reset no longer     reset_error_event: ERROR reads
                       clears the event of a KEYFRAME      0x10 after the release of round 9;
                       that finds no IMU interval          power-up: ERROR reads 0x10 in the
                                                           first cycles at seeds 2, 7, 8 and
                                                           15, and the other 12 seeds pass
=====================  ==================================  ===================================

With the first fault, the back-substitution leaves its finish state in the first cycle,
while its last beat still waits, and raises ``bs_done``. Its clock gate closes one cycle
later, so the beat stays offered but a transfer no longer empties the queue, and the bench
takes the same beat again. With inc_tready always high, as in most cases, the beat is taken
in the first cycle of the finish state, and the beats that the bench sees do not change
(reasoned from the RTL).
In the case solve, at 30% and 50% of cycles not ready, the beat was evidently taken in one
of those two cycles at the end of every solve (not traced).

The second fault shows only when the event register holds 1 while the reset is applied:
when the event falls on the edge where the synchronized reset rises, or when the register
starts at 1 and the synchronized reset starts high, so that the register is not written
before the reset reaches it. The second explains why about one random start in four shows
it; this was reasoned from the RTL, not traced.

Frame run
---------

``make frame`` times one whole frame against the frame limit of the plan (section
Throughput): 1,500 rows in 6.5 ms at 900 MHz, or 5,850,000 clk_core cycles. Its case is
written into ``build/frame/cases`` by ``tests/cases/frame/make_frame.py`` and is not
committed. Five small frames of priors first fill the keyframe slots, and the samples
sent during each frame close the interval that the next KEYFRAME names. With the block
idle, the measured KEYFRAME then moves the oldest keyframe out and folds the IMU block of
interval 4. The frame's 1,500 dense rows follow at full rate (``GAP 0 0``), and a SOLVE
is written while they stream, so it starts as soon as the frame-end row has folded.
inc_tready stays high.

The bench is built with the simulator's two-state compile and runs at
``+period_ns=1.111``, with every increment beat checked against the model as in the other
runs. The target passes when the run ends with ``BENCH PASS`` and the frame takes fewer
cycles than the limit. It prints the frame's cycles and three parts, taken from the
``MARK`` lines:

============================  ==========================  ==================================
part                          from                        to
============================  ==========================  ==================================
keyframe to first row folded  the KEYFRAME write          ROWS counts the frame-start row
rows after the first          ROWS counts the             ROWS counts the frame-end row
                              frame-start row
solve                         ROWS counts the frame-end   the last increment beat
                              row
============================  ==========================  ==================================

ROWS is polled over AXI4-Lite, so the split between the parts is exact only to one poll,
a few core cycles. The run takes about four minutes, so it is left out of CI and
sign-off.

What the cases leave out
------------------------

- The samples of an interval cut by an IMU reset in a burst depend on how many
  preintegration had taken from the FIFO, which the ports do not show. reset_imu
  therefore checks that interval's index and the closed-interval mask, not its sample
  count or deltas, and folds only an interval that was closed without a reset. Its last
  reset comes with preintegration idle and the FIFO empty, so there the count and the
  deltas are checked.
- After a core reset, the rows of the cut frame are dropped without a check of DROPPED,
  because the number of its beats that arrive after the release depends on timing.
- A write whose response is still pending when rst_cfg_n falls may or may not have taken
  effect, so reset_cfg never reads that register again.
- A SOLVE written while rows of the open frame are still arriving is run only in
  solve_open_frame, with every row of that frame already accepted or idle at the port,
  so a solve that meets a row in the middle of its beats is not run.
- In the cases, a pair waits for an earlier pair on the same store entry only in cells 0
  and 3, in both slots and only in zero_pivot. Cells 1 and 2 never wait (see mutant 17
  of release 1.1's draw below).
- The clear of x(j) when pivot j is rotated does not show at the ports, because no later
  packet of the row reads x(j) and the next load of the slot writes every entry (see
  mutant 16 of release 1.1's draw below).
- The IMU link's start latch is run only through pin resets, which clear both sides (see
  mutant 8 below).
- The open interval never wraps from slot 5 to slot 0 at the top level, because that
  takes a sixth closed interval, 45,000 cycles more in the longest run. The unit
  testbench of preintegration writes slots 0 and 1 again after the wrap.
- IMU blocks are folded between slots 1 and 2 (imu_block), 3 and 4 (marginalize, after
  the move) and 0 and 1 (staging_full_keyframe). The block between slots 2 and 3 is
  folded only in the measurement of the four slot pairs (``make block-slots``).
- scan_mode is held low in every run, as the interface requires in functional mode.
- reset_error_event meets the event with the reset in one round only. At commit d1a9496,
  in rounds 0 to 8 the reset reaches the sequencer before the KEYFRAME runs, in round 9
  on the edge of the event, and in rounds 10 to 23 one to 14 cycles after it (seen with a
  monitor bound into the sequencer in a four-state run, which is not committed). A change
  of more than nine cycles in the latency from the write to the event can leave every
  round out of reach; ``make faults-bad`` then fails.
- solve_stall_end relies on the bench's draw of inc_tready. At commit d1a9496 the last
  beat of each of its seven solves is still waiting in both of the first two cycles of the
  finish state (seen with a monitor bound into the back-substitution, not committed); with
  the consumer ready in 10% of cycles, three of the seven were.
- The power-up runs draw one start state a seed, and a register without its reset shows
  only in draws that carry it to a port: 4 of the 16 seeds for the event register above.

Mutant check
------------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control
logic, and the draw follows the RTL. In run 33 (commit 67ba159) the runs above catch 23
of the 30 and 19 of the 20, against bars of 85% and 70%, so the first bar is open
(``signoff/pending``). The numbers are those of the check's own list for that run.

======  =================================  ===============================================
mutant  place                              change
======  =================================  ===============================================
8       srif_imu_link.sv:66                ``wr_start`` no longer requires ``!wr_run``
9       srif_clock_gate.sv:10              a store entry gate of cell 1 takes cell 0's
                                           first entry clock inverted
10      srif.sv:102                        ``cg_force`` of cell 0 ignores scan_mode
17      srif_rotation_cell.sv:658          bit 1 of ``ls_m`` stuck at 1 in the first x
                                           hazard compare of cell 3
18      srif_boundary.sv:1783              the skip flag of slot 1's hold register
                                           inverted
23      srif_rotation_cell.sv:670          the entry compare of the second x hazard of
                                           cell 3 inverted
29      srif_rotation_cell.sv:2435         bit 14 of cell 1's factor row size bits of
                                           slot 1 inverted at every load
95      srif_rotation_cell.sv:1932         ``hh_stage_valid`` of cell 0 has no reset
                                           (control draw)
======  =================================  ===============================================

Mutants 9, 10, 17 and 23 lie in the gated logic of release 1.2, and the run record Area
recovery for release 1.2 names the test changes that would catch them. Mutants 18 and 29
lie in the logic of the factor row's headroom. No case of the locked testbench folds into
a factor row whose largest entry lies below 2^15, which 29 needs, and by the RTL 18 can
matter only for a held result of slot 1 that is a rotation or a shifted skip, which the
locked cases evidently do not produce (this was not traced). The unit testbenches catch
both: the boundary's ``make negative`` fails on 18 with 77 misses, and the cell's ``make
factor-bad`` on 29 with 2,309 errors. The testbench is locked, so its runs stay as they
are.

Mutant 8 lets the write side of the IMU link use up its latch of the read side's clear
while it is already running, where the design keeps the latch set. This differs at a port
only after a read-side clear that the write side does not share, followed by a write-side
clear alone. Either pin reset clears both sides. The write side's clear rises on the third
clk_imu edge after a pin falls. The read side's alive level falls at least three core
cycles after the pin and sets the latch through three clk_imu edges, so the latch is set
no earlier than the write side's clear, and the write side has left its run state before
the latch could be used. One-sided clears need scan_mode raised while a reset is in
its synchronizers, so that it masks one domain's synchronized reset after the other's has
acted. The interface holds scan_mode low in functional mode and does not define a change of
mode during a reset, so the bench does not try it. Note that after a write-side clear
alone, imu_ready stays low until the next pin reset in the design as well.

Mutant 10 leaves the store gates of cell 0 to their enables when scan_mode is high, and
changes nothing while it is low. The enable of a slot's gate is the OR of every condition
under which an entry of the slot is written (a load, an x write, the x(j) clear and a
Householder vector write), so an open gate clocks no entry that would change.

Mutant 95 lets the Householder pipe of cell 0 keep shifting in reset. Its input depends on
``hh_state`` alone, which the reset sets to idle in its first cycle, so the pipe is empty
four cycles later. The synchronized reset lasts at least 18 cycles, and what the last
stages write in the meantime (the word register, the output lanes, the partial sum) is
written again before any later use.

Survivors of release 1.1's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's draw left three more survivors whose changes the present draw does not
make. What follows was found on release 1.1's RTL and was not checked again since.

Mutant 16 of that draw compares entry 20 with ``ws_zero_m | 1``, which is never 20, so the clear of
entry 20 of slot 1 in cell 1 is lost and no other entry is cleared. Entry 20 holds column
81, the last column of cell 1, and is cleared when pivot 81 writes its diagonal. After that
no packet of the row has a lane in cell 1. The block fold keeps its vector in entries 0 to
11 of slot 1, and the next load of the slot writes every entry, since its 17 words carry
all 85 columns.

Mutant 17 of that draw drops the wait of a pair behind an earlier pair of slot 0 on the same entry in
cell 1. A rotate packet covers every column of the bank past the pivot, so pairs of two
packets of one slot meet on one entry only where the bank has one column left. In cell 1
that is entry 20 in the packets of pivots 77 to 80. The second pair comes within six
cycles of the first only if cell 1 starts the first one about 13 cycles after the holder
of the next pivot (cell 2, 3 or 0) sent its pivot pair, because the next packet is
broadcast about 18 cycles after that pair. Cell 1 has no more lanes than cells 0, 2 and 3
in any packet, so it does not fall behind them unless its own pair and word stalls make up
the difference. No case makes cell 1 wait, and neither did about 1,600 further orderings
of two to four rows on a full factor and on a diagonal one, with late first columns and
zero columns. We count it as out of reach of the ports, although this is not proved.

Mutant 90 of that draw lets a solve read during a move load cell 2's word register. A SOLVE starts only
at the head of the command queue, and the back-substitution's ext requests are gated by
the solve state. A move belongs to the KEYFRAME at the head of the queue, which is taken
off only when its frame opens after the move and the block fold, and the SOLVE ahead of it
has left at its ``bs_done``. The two therefore never overlap.

The third frame of zero_pivot catches the same change as that mutant 17 in cells 0 and 3,
where the second frame alone did not.
