Chachalaca-SRIF interface
=========================

Chachalaca-SRIF folds vision measurement rows and IMU preintegration factors into the
square-root information factor of a five-keyframe sliding window, and streams the state
increment out on request. This note gives what is seen at its ports and registers. The
arithmetic behind the values is in the specification (Chachalaca-SRIF plan, sections
Numbers and Fold); the reference model in ``model/`` is bit-exact with it.

Ports
-----

Every port is synchronous to the clock in its row. Resets are active low and may be
asserted asynchronously.

===================  =====  ========  ====================================================
port                 dir    clock     use
===================  =====  ========  ====================================================
``clk_core``         in               core clock, 900 MHz
``clk_cfg``          in               AXI4-Lite clock, 450 MHz, clk_core divided by 2
``clk_imu``          in               sensor-hub clock, 200 MHz, asynchronous
``rst_core_n``       in     async     core domain reset
``rst_cfg_n``        in     async     configuration domain reset
``rst_imu_n``        in     async     IMU domain reset
``meas_tdata``       in     clk_core  measurement beat, 128 bits (below)
``meas_tuser``       in     clk_core  track id, 16 bits
``meas_tlast``       in     clk_core  last beat of a row
``meas_tvalid``      in     clk_core
``meas_tready``      out    clk_core
``inc_tdata``        out    clk_core  two increments, 64 bits (below)
``inc_tlast``        out    clk_core  last beat of a solve
``inc_tvalid``       out    clk_core
``inc_tready``       in     clk_core
``imu_data``         in     clk_imu   one IMU sample, 160 bits (below)
``imu_valid``        in     clk_imu
``imu_ready``        out    clk_imu
``cfg_aw*``          in     clk_cfg   ``cfg_awaddr[15:0]``, ``cfg_awvalid``; ``cfg_awready`` out
``cfg_w*``           in     clk_cfg   ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_wvalid``; ``cfg_wready`` out
``cfg_b*``           out    clk_cfg   ``cfg_bresp[1:0]``, ``cfg_bvalid``; ``cfg_bready`` in
``cfg_ar*``          in     clk_cfg   ``cfg_araddr[15:0]``, ``cfg_arvalid``; ``cfg_arready`` out
``cfg_r*``           out    clk_cfg   ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``, ``cfg_rvalid``; ``cfg_rready`` in
``scan_en``          in     shift     scan shift enable, 0 in functional mode
``scan_mode``        in     static    test mode: resets released, clock gates open; 0 in functional mode
``scan_in[43:0]``    in     shift     chain inputs
``scan_out[43:0]``   out    shift     chain outputs
===================  =====  ========  ====================================================

Numbers
-------

An entry is a 24-bit two's complement mantissa ``m`` with an 8-bit two's complement
exponent ``e`` shared by its row, and stands for ``m * 2^(e - 22)``. The mantissa range is
-(2^23 - 1) to 2^23 - 1; the code -2^23 is never produced and is read as -(2^23 - 1).

Measurement rows
----------------

A row is a linearized measurement, already projected off the feature position, over the 84
state columns and the right-hand side in column 84. Columns 0 to 74 are the five keyframe
slots of 15 states each (slot 0 is the oldest), and columns 75 to 83 are the camera-IMU
calibration states. A row is sent as one or more beats, the last with ``meas_tlast``.

=========  ============  ============================================================
bits       field         use
=========  ============  ============================================================
23:0       entry 0       column ``first_col``
47:24      entry 1       column ``first_col + 1``
71:48      entry 2       column ``first_col + 2``
95:72      entry 3       column ``first_col + 3``
103:96     exponent      row exponent, read from the first beat of the row
110:104    first_col     first column of this beat, 0 to 84
111        frame_start   first row of a frame; set in the first beat of the row only,
                         0 in its later beats
112        frame_end     last row of a frame; read from the first beat of the row
127:113    reserved      must be 0
=========  ============  ============================================================

- Beats of one row carry strictly increasing ``first_col``, each at least four above the
  one before. Columns that no beat carries are zero. Entries beyond column 84 are ignored.
- ``meas_tuser`` is the track id, taken from the first beat. The block keeps it as the
  row's track record.
- A beat whose ``first_col`` is above 84, or not above the previous beat's by four, sets
  ``ERROR.row_format`` and the whole row is dropped.
- A row of zeros (no non-zero entry in columns 0 to 83) is counted in DROPPED[31:16],
  folds nothing and never sets ``ERROR.frame_order``. Its frame flags still take effect:
  with ``frame_start`` it takes its KEYFRAME and opens the frame, and with ``frame_end`` it
  ends the frame in progress.
- ``meas_tready`` is low during core reset and while the staging memories are full.
- Every mantissa of a row must lie below 2^22 in magnitude (one bit of headroom), which the
  front end gets by its choice of the row exponent. The fold saturates otherwise.
- Columns of keyframe slots that are not open when the row folds must be zero; a
  frame-start row folds after its KEYFRAME has opened its slot.

Frames
~~~~~~

Every frame begins with a row that carries ``frame_start`` and ends with a row that carries
``frame_end`` (one row may carry both). A frame-start row is folded only after a KEYFRAME
command has been taken from the command queue for it, so the front end may send the row
before or after the host writes the command, and the result is the same. A row that is
neither inside a frame nor a frame-start row sets ``ERROR.frame_order`` and is dropped.

After a core reset the block accepts and drops beats until it sees the first beat of a row
with ``frame_start`` set, so that the remainder of a row or a frame that was cut by the
reset never enters the factor.

IMU samples
-----------

One sample per transfer, in the sensor-hub clock domain.

=========  ============  ============================================================
bits       field         use
=========  ============  ============================================================
71:0       gyro          x, y, z angular rate, 24 bits each, x in bits 23:0
143:72     accel         x, y, z specific force, 24 bits each, x in bits 95:72
151:144    reserved      must be 0
152        interval_end  last sample before the exposure of a frame
159:153    reserved      must be 0
=========  ============  ============================================================

Scales and the integration rule are in the specification (section IMU preintegration).
Samples are integrated into the open interval, which occupies one of six interval slots
(index 0 to 5, in turn). A sample with ``interval_end`` is the last one of its interval,
which is then closed and keeps its index; its deltas can be read before any keyframe
command names it. The first sample of the next interval takes the following slot and
discards the closed interval held there, so five closed intervals can be named while one
is open.

``imu_ready`` is low while either the IMU domain or the core domain is in reset, and for
the few cycles after both are released until the FIFO pointers have been cleared on both
sides. The IMU domain sees a core reset through its own reset synchronizer, so up to four
clk_imu edges pass after ``rst_core_n`` falls before ``imu_ready`` is low; samples taken
in that window are dropped with the FIFO. Samples held in the FIFO when either reset is asserted are dropped.

IMU scales
~~~~~~~~~~

Every field below is a 24-bit two's complement value unless said otherwise.

==============  ====================================================================
field           value
==============  ====================================================================
gyro x, y, z    angular rate, LSB 2^-18 rad/s
accel x, y, z   specific force, LSB 2^-16 m/s^2
IMU_DT          unsigned sample interval, LSB 2^-30 s, with bit 0 ignored. The reset
                value 0x10624E is 1 ms (1 kHz)
BIAS[0..2]      gyro bias, scale of the gyro fields
BIAS[3..5]      accelerometer bias, scale of the accel fields
RESIDUAL[i]     mantissa of residual entry i, value ``m * 2^(RESIDUAL_EXP - 22)``
RESIDUAL_EXP    8-bit two's complement exponent shared by the 15 residual entries
ROT_I[i]        rotation matrix entry, LSB 2^-22, row-major (world from body)
DELTA_DATA      the selected term as a mantissa ``m`` in bits 23:0 and an exponent ``e``
                in bits 31:24, value ``m * 2^(e - 22)``. Rotation terms are unitless,
                velocity is in m/s, position in m and the interval length in s
==============  ====================================================================

The 15 states of a keyframe, and the 15 entries of RESIDUAL, are in this order: rotation
error (0 to 2, radians, applied on the body side), velocity (3 to 5, m/s, world frame),
position (6 to 8, m, world frame), gyro bias (9 to 11) and accelerometer bias (12 to 14).
The IMU factor's rows read ``J d = RESIDUAL``, so the host gives the residual with the sign
that the right-hand side needs.

Increments
----------

A solve streams the 84 increments ``d`` of ``R d = z`` from state 83 down to state 0, two
per beat, in 42 beats with ``inc_tlast`` on the last.

=========  ============================================================
bits       field
=========  ============================================================
23:0       mantissa of d(83 - 2n)
31:24      exponent of d(83 - 2n)
55:32      mantissa of d(82 - 2n)
63:56      exponent of d(82 - 2n)
=========  ============================================================

``n`` is the beat number from 0. An increment is a mantissa and its own exponent, in the
format of section Numbers. ``inc_tvalid`` is low during core reset, and a beat is held
unchanged while ``inc_tready`` is low.

Registers
---------

AXI4-Lite, 32-bit data, 16-bit byte address. Only aligned whole-word accesses are defined;
``cfg_wstrb`` other than ``4'hf`` gives SLVERR and writes nothing. An address outside the
map gives DECERR. A write to a read-only register gives SLVERR and changes nothing. Reads
of write-only registers return 0 with OKAY.

=========  ==============  ====  ==========================================================
addr       name            acc   fields
=========  ==============  ====  ==========================================================
0x000      ID              RO    0x53524946
0x004      PARAMS          RO    [3:0] NUM_CELLS, [15:8] states (84), [19:16] keyframe slots (5)
0x008      STATUS          RO    [0] clearing, [1] folding, [2] block fold, [3] moving,
                                 [4] solving, [7:5] queued commands, [10:8] keyframes held,
                                 [11] frame-start row waiting for a command, [12] idle
0x00C      ERROR           W1C   [0] command queue overflow, [1] bad opcode, [2] row_format,
                                 [3] frame_order, [4] keyframe with no closed interval,
                                 [5] block row exponent cut
0x010      COMMAND         WO    [3:0] opcode, [10:8] interval index (KEYFRAME)
0x014      COUNTS          RO    [15:0] commands accepted, [31:16] commands completed
0x018      ROWS            RO    rows folded since core reset
0x01C      TRACK           RO    [15:0] track id of the last folded row, [31:16] frames started
0x020      DROPPED         RO    [15:0] rows dropped, [31:16] zero rows
0x100      IMU_DT          RW    [23:0] sample interval
0x104+4i   BIAS[i]         RW    [23:0] linearization bias, i = 0..5 (gyro x y z, accel x y z)
0x120+4i   RESIDUAL[i]     RW    [23:0] IMU factor residual, i = 0..14
0x15C      RESIDUAL_EXP    RW    [7:0] exponent of RESIDUAL
0x160+4i   ROT_I[i]        RW    [23:0] previous keyframe's nominal rotation, row-major, i = 0..8
0x1C0      INTERVALS       RO    [2:0] index of the open interval, [8:3] closed-interval mask,
                                 [31:16] samples integrated into the open interval
0x1C4      DELTA_SEL       RW    [2:0] interval, [12:8] term
0x1C8      DELTA_DATA      RO    [23:0] mantissa, [31:24] exponent of the selected term
=========  ==============  ====  ==========================================================

Register resets: every RW register resets to 0 on core reset, except IMU_DT, which resets
to the 1 kHz value given in the specification. The registers live in the core domain; a
configuration reset alone does not change them.

DELTA_DATA shows the selected term of a closed interval (terms 0 to 8 the rotation delta
row-major, 9 to 11 the velocity delta, 12 to 14 the position delta, 15 the interval
length). It is valid from 16 core cycles after the write response of DELTA_SEL.

Commands
~~~~~~~~

A write to COMMAND queues one command (four entries). Each write gives exactly one command.
A write to a full queue gives SLVERR and sets ``ERROR[0]``; an unknown opcode gives SLVERR
and sets ``ERROR[1]``. Commands run in the order written.

======  ============  ==========================================================
code    name          action
======  ============  ==========================================================
1       KEYFRAME      waits for the next frame-start row; then marginalizes the
                      oldest keyframe if five are held, folds the IMU factor of the
                      named closed interval between the newest keyframe and the new
                      one (none for the first keyframe), opens the new keyframe's
                      slot, and lets the frame-start row fold
2       SOLVE         waits until the last folded row carried frame_end, or runs at
                      once if it did; streams the 84 increments; z is left as it is
3       SOLVE_APPLY   as SOLVE, then z is cleared, since z - R d is zero up to
                      rounding once the host applies d
======  ============  ==========================================================

The residual and rotation registers are read when a KEYFRAME command starts its IMU
block, so the host writes them before it writes the command. A KEYFRAME that names an
interval that is not closed sets ``ERROR[4]`` and folds no IMU factor. ``ERROR[5]`` is set
when the IMU block fold could not give a block row the exponent that its entries need,
because the exponent would pass -128 or 127. The entries of that row are then saturated or
rounded off, and the fold goes on. The bench's cases never set it.

Where requests meet
-------------------

- **Keyframe command and frame-start row.** The row waits for the command; the command
  waits for the row. Either may come first, with the same result.
- **Solve and rows.** A solve covers every row up to and including the frame-end row of
  the frame in progress when it reaches the head of the queue, and no later row. Rows of
  that frame keep folding until its frame-end row has folded; the solve then runs, and a
  row of the next frame is staged and folds after the solve ends. If the last folded row
  already carried ``frame_end``, the solve runs at once.
- **Two rows on one factor row.** Rows are folded in arrival order; a later row meets
  factor row j only after the earlier one has written it back, so the result is that of
  folding the rows one at a time.
- **Marginalization and rows in flight.** A KEYFRAME drains the rows in flight before its
  move pass, and the frame-start row folds after it.
- **AXI4-Lite.** Reads and writes are served one at a time, a write first when both are
  offered in the same cycle. A read that follows a write returns the written value.
  AW and W may arrive in either order.

Resets of one domain
--------------------

=============  =====================================================================
reset          effect
=============  =====================================================================
rst_core_n     Clears the command queue, staging, rows in flight, the keyframe map,
               the six interval slots (INTERVALS reads 0 and no interval is closed),
               counters and every RW register; the IMU FIFO is emptied and imu_ready is
               low. The factor banks are then cleared (256 cycles), so R and z are
               discarded. Rows may be staged during the clear; the first one accepted is
               the first beat of a frame-start row. AXI4-Lite ready signals are low while
               the core domain is in reset, and an access that the slave had already
               handed to the core domain is answered with SLVERR and read data 0.
rst_cfg_n      Resets the AXI4-Lite slave only. An access in progress is lost; the
               register file and the core are unchanged, and a command already written
               is not repeated or lost.
rst_imu_n      Empties the IMU FIFO on both sides and holds imu_ready low; the open
               interval is kept and continues with the next sample. The core domain is
               otherwise unchanged.
=============  =====================================================================

No port accepts a transfer while the logic behind it is in reset. A port sees a reset
through its own domain's reset synchronizer, so its ready falls a few of its clock edges
after the reset pin (the AXI4-Lite readies are flops and fall on the first clk_cfg edge
after the slave sees the reset). A reset pin must stay low until every ready that it
lowers has fallen: ``rst_core_n`` for at least 8 clk_core cycles and 4 clk_imu cycles,
``rst_imu_n`` for at least 4 clk_imu cycles and ``rst_cfg_n`` for at least 5 clk_cfg
cycles. An access in the first cycle after a reset ends is either accepted normally or
held off by its ready signal.
