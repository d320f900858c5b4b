IMU preintegration
------------------

The preintegration unit (``srif_preint``) integrates IMU samples into the open interval and,
when the sequencer asks for it, writes the 15-row block of the IMU factor between the newest
keyframe and the new one. It is a small floating-point machine: two pipelined 24x24
multipliers, one adder and one normalizer, run by a microcode program of 374 words. The
program is written in ``model/srif_preint.py`` (function ``build``), which also generates the
table ``rtl/srif_preint_program.sv`` and interprets the same words, so the model is the
reference for every bit. The terms of six intervals are kept in u_term0 and u_term1. The unit
is clock gated behind ``srif_clock_gate``, open while it works, while a request or a DELTA_SEL
change is pending, and while ``cg_force`` is high.

Ports
~~~~~

==================  =====  ===  ============================================================
port                width  dir  use
==================  =====  ===  ============================================================
smp_valid           1      in   a sample from the IMU link is offered
smp_data            160    in   the sample, in the format of the interface note
smp_ready           1      out  high while the unit is idle with no block request pending
reg_imu_dt          24     in   IMU_DT
reg_bias            144    in   BIAS[0..5], entry i in bits 24i+23:24i
reg_residual        360    in   RESIDUAL[0..14], entry i in bits 24i+23:24i
reg_residual_exp    8      in   RESIDUAL_EXP
reg_rot_i           216    in   ROT_I[0..8], row-major
reg_delta_sel       8      in   [2:0] interval, [7:3] term
delta_data          32     out  DELTA_DATA
intervals_status    32     out  INTERVALS
pi_start            1      in   one-cycle block request
pi_interval         3      in   interval of the request
pi_wr_valid         1      out  one block word is offered
pi_wr_addr          7      out  word 0 to 119, in increasing order
pi_wr_data          128    out  the word
pi_wr_ready         1      in   the word is taken
pi_done             1      out  one-cycle end of a request, after the last word is taken
pi_error            1      out  with pi_done: the interval is not closed, no word written
==================  =====  ===  ============================================================

Samples and intervals
~~~~~~~~~~~~~~~~~~~~~

The open interval is integrated in place in the slot of its own index. The first sample of an
interval clears that slot's closed bit and runs the open program (zero deltas, identity
rotation, zero Jacobians and covariance) before the sample program. A sample whose
interval_end bit is set then runs the close program, which sets the closed bit and moves the
open index on (0 to 5, in turn). While an interval is open and has samples, five closed
intervals can be named, and the sixth slot is the one being filled.

The unit takes a sample when it starts the sample's program and holds the gyro, accel and
interval_end fields until the program ends, so a reset of the IMU domain during the program
does not undo the sample. A block request that is pending when the unit is idle goes ahead of
a waiting sample.
IMU_DT and BIAS are read while a sample's program runs, and RESIDUAL, RESIDUAL_EXP and ROT_I
while a block is formed, so they must not change during that time.

INTERVALS gives the open index in bits 2:0, the closed mask in bits 8:3 and the number of
samples integrated into the open interval in bits 31:16.

Number format
~~~~~~~~~~~~~

Every entry in the unit is a floating value ``(m, e)``: a 24-bit two's complement mantissa
and an 8-bit two's complement exponent, value ``m * 2^(e - 22)``. Results are normalized, so
``|m|`` is in [2^21, 2^22), and zero is ``(0, -128)``. Inputs from registers and samples enter
unnormalized with the exponents of the IMU scales in the interface note.

``norm(v, e)`` turns an integer ``v`` with exponent ``e`` into an entry. With ``L`` the bit
length of ``|v|``:

- ``v = 0`` gives zero.
- For ``L > 22``, ``m = (v + 2^(s-1)) >> s`` with ``s = L - 22`` and an arithmetic shift, so
  ties round towards plus infinity, and ``e`` grows by ``s``. A result of ``|m| = 2^22`` is halved
  exactly and ``e`` grows by one more.
- For ``L <= 22``, ``m = v * 2^(22-L)`` and ``e`` shrinks by ``22 - L``.
- An exponent above 127 saturates to ``m = +-(2^22 - 1)``, ``e = 127``. One below -128 gives
  zero.

The operations are:

- ``fmul(a, b) = norm(ma * mb, ea + eb - 22)``.
- ``fadd(a, b)``: if one mantissa is zero the result is ``norm`` of the other. Otherwise, with
  ``E = max(ea, eb)``, each mantissa is shifted left by 24 and then right arithmetically by
  ``min(E - e, 47)``, and the result is ``norm(ta + tb, E - 24)``.
- Negation flips the mantissa's sign exactly.
- ``seed(x)`` for ``m > 0``: with ``k = m[20:17]`` and ``o = e[0]``, the result is
  ``(T[16o + k] * 2^14, (1 - o) - (e >> 1))``, and zero or negative ``x`` gives zero. ``T`` is
  ``round(128 / sqrt(f))`` for even exponents and ``min(255, round(256 / sqrt(2f)))`` for odd
  ones, ``f = 0.5 + (k + 0.5)/32``, so the seed is within about 2% of ``1/sqrt(x)``.

Machine
~~~~~~~

A microcode word is 60 bits: operation in 2:0, product sign in 3, rows - 1 in 5:4,
columns - 1 in 7:6, then four operand fields of 13 bits for D (20:8), A (33:21), B (46:34)
and C (59:47). An operand field holds its region in bits 1:0 (0 the interval's slot,
1 scratch, 2 special, 3 the slot with S blocks read as lower triangular), its kind in 4:2
and its base in 12:5. Element ``(r, c)`` of an operand
is at the base plus:

====  =========  =================================================================
kind  name       offset of (r, c)
====  =========  =================================================================
0     N          3r + c
1     T          r + 3c
2     S          packed symmetric: (0,0) 0, (0,1) 1, (0,2) 2, (1,1) 3, (1,2) 4, (2,2) 5
3     CT         r + 15c (a column-major tile)
4     scalar     0
5     zero       the value zero, no read
6     identity   one for r = c, zero otherwise, no read
7     skew       the entries of [v]x from the vector v at the base, negated where due
====  =========  =================================================================

The operations are:

====  ======  ======================================================================
code  name    action
====  ======  ======================================================================
0     END     ends the program
1     EW      ``D(r,c) = fadd(C(r,c), +-fadd(fmul(A(r,c), B(r,c)), 0))``
2     MM      ``acc = C(r,c)``, then ``acc = fadd(acc, +-fadd(fmul(A(r,0), B(0,c)),
              fmul(A(r,1), B(1,c))))`` and ``acc = fadd(acc, +-fadd(fmul(A(r,2), B(2,c)), 0))``,
              ``D(r,c) = acc``, the two products of a step on the two multipliers
3     SEED    ``D = seed(A)``
4     EMIT    sends the scratch entries from the A base on, as many as the C base gives
5     CALL    jumps to the 9-bit address in D bits 8:0, with a two-deep return stack
6     RET     returns
7     ZERO    sends as many zero entries as the C base gives
====  ======  ======================================================================

Elements are visited row by row, columns inner, each read, computed and written before the
next. A destination of kind S writes only ``r <= c``. An MM destination never overlaps its A
or B operand. The special region holds the sample and register inputs and the constants:

=======  ============================  =========================================
address  value                         exponent
=======  ============================  =========================================
0-2      gyro x, y, z                  4
3-5      accel x, y, z                 6
6        IMU_DT[23:1]                  -7
7-9      BIAS[0..2]                    4
10-12    BIAS[3..5]                    6
13-21    ROT_I[0..8]                   0
22-36    RESIDUAL[0..14]               RESIDUAL_EXP
40-46    1, 0.5, 1.5, qg, qa, wg, wa   as the model's ``from_float`` rounds them
=======  ============================  =========================================

The noise constants are the squares of the gyro noise density (qg, 1.7e-4 rad/s/sqrt(Hz)),
the accelerometer noise density (qa, 2.0e-3 m/s^2/sqrt(Hz)), the gyro bias walk (wg,
1.9e-5 rad/s^2/sqrt(Hz)) and the accelerometer bias walk (wa, 3.0e-3 m/s^3/sqrt(Hz)).

Memories
~~~~~~~~

An entry sits in bits 31:0 or 63:32 of a word, mantissa in 23:0 and exponent in 31:24.
Entry offset ``o`` of slot ``s`` is in macro ``o[1]`` (u_term0 or u_term1), word
``40s + o[7:2]``, half ``o[0]``. Scratch offset ``o`` is in word ``240 + o[5:2]`` on the same
rule, so words 240 to 255 of both macros are scratch and each interval takes 40 words of each.
A write reads the word first and writes it back with one half replaced.

=======  =====================================================================
offset   slot contents
=======  =====================================================================
0-8      rotation delta, row-major
9-11     velocity delta
12-14    position delta
15       interval length T in seconds
16-60    bias Jacobians Jrg, Jvg, Jva, Jpg, Jpa, each 3x3 row-major
61-105   covariance blocks of rotation, velocity and position (see below)
106-159  cross covariance with the biases: rotation-gyro, rotation-accel,
         velocity-gyro, velocity-accel, position-gyro, position-accel, each 3x3
         row-major
=======  =====================================================================

Offsets 61 to 105 hold the blocks rotation-rotation (S), rotation-velocity (N),
rotation-position (N), velocity-velocity (S), velocity-position (N) and position-position (S).
The close program replaces offsets 16 to 159 by the inverse factor and the whitened bias
columns (see Interval close). Region 3 of an operand field addresses the slot like region 0,
but reads an S block as lower triangular, with zero above the diagonal.

Per-sample program
~~~~~~~~~~~~~~~~~~

With ``w = gyro - bg``, ``a = accel - ba``, ``dt`` the sample interval and ``th = w dt``, the
sample program computes, in this order and each step as the machine operations of the
program listing:

- ``ra = dR a``, ``X = dR [a]x``
- ``dp += dv dt + ra dt^2/2``, ``dv += ra dt``
- ``Jpa += Jva dt - dR dt^2/2``, ``Jpg += Jvg dt - X Jrg dt^2/2``, ``Jva -= dR dt``,
  ``Jvg -= X Jrg dt``, ``Jrg += -[th]x Jrg - I dt``
- the covariance of the error state (rotation, velocity, position, gyro bias, accel bias)
  is propagated by ``P = A P A' + Q`` in three passes, position rows first, then velocity
  rows, then rotation rows, each pass using the rows that the earlier passes have not changed.
  The rows of ``A`` are ``[I - [th]x, 0, 0, -I dt, 0]``, ``[-X dt, I, 0, 0, -dR dt]`` and
  ``[-X dt^2/2, I dt, I, 0, -dR dt^2/2]``. The bias blocks of ``P`` are not stored, because they
  are ``T wg I`` and ``T wa I`` with no cross term. ``Q`` adds ``qg dt`` to the rotation
  diagonal, ``qa dt`` to the velocity diagonal, ``qa dt^2/2`` to the velocity-position diagonal
  and ``qa dt^3/4`` to the position diagonal.
- ``dR += dR [th]x``, then ``dR -= dR (dR' dR - I) / 2``, and ``T += dt``.

The rotation step is first order. Its error against ``Exp(th)`` is ``|th|^2/2`` in the
symmetric part, which the renormalization removes to fourth order, and about ``|th|^3/6`` in
the angle, 1.7e-10 rad a sample at 1 rad/s and 1 kHz, which is below the format's resolution.
The right Jacobian of the rotation is taken as identity in ``A`` and in ``Jrg``.

Interval close
~~~~~~~~~~~~~~

The close program forms the square-root information of the interval's 15x15 covariance
``P = [[P9, C], [C', D]]`` with ``D = diag(T wg I, T wa I)``. It computes ``dg = 1/(T wg)``
and ``da = 1/(T wa)`` as the squares of reciprocal square roots (seed and three Newton steps
``y = y (1.5 - 0.5 x y^2)``), the Schur complement ``S = P9 - C D^-1 C'`` in place, and the
block Cholesky factor ``S = L L'``. The square-root information is

    W = [[M, -M C D^-1], [0, D^-1/2]],  with  M = L^-1  and  W' W = P^-1.

The program then inverts ``L`` by 3x3 blocks and writes the top nine rows of the bias columns
of the block, which need no register:

========  ==========================================================================
offset    slot contents after the close
========  ==========================================================================
61-105    blocks of M: M11, M21, M31, M22, M32, M33 in the places of the covariance
          blocks, diagonal blocks lower triangular in S layout
16 25 43  G_i = M (-Jg + dg Cg), rows 0-2, 3-5 and 6-8
34 52     M Ja, rows 3-5 and 6-8 (rows 0-2 are zero)
106-159   G_j = -dg M Cg at 106, 124, 142 and A_j = -da M Ca at 115, 133, 151, by rows
========  ==========================================================================

``Jg`` and ``Ja`` are the bias Jacobians stacked by residual block (rotation, velocity,
position), and ``Cg`` and ``Ca`` the cross covariance with the gyro and accelerometer bias.

IMU block
~~~~~~~~~

The block is ``W [J r]``, where ``r`` is RESIDUAL and ``J`` holds the Jacobians of the residual
(rotation, velocity, position, gyro bias, accel bias) with respect to keyframe i's states
(block columns 0 to 14) and keyframe j's (15 to 29). Rotation errors are taken on the right,
velocity and position errors in the world frame. At the linearization point the deltas stand
in for the nominal states, ``Ri' Rj = dR``, ``Ri'(vj - vi - g T) = dv`` and
``Ri'(pj - pi - vi T - g T^2/2) = dp``, and the right Jacobians are identity. Gravity then
drops out of every Jacobian, so the unit needs no gravity register. The host
removes gravity from the residual that it writes.

===========  ==========  ==========  ======  ======  ======  ======  ======  ======
rows         phi_i       v_i         p_i     bg_i    ba_i    phi_j   v_j     p_j
===========  ==========  ==========  ======  ======  ======  ======  ======  ======
rotation     -dR'                            -Jrg            I
velocity     [dv]x       -Ri'                -Jvg    -Jva            Ri'
position     [dp]x       -Ri' T      -Ri'    -Jpg    -Jpa                    Ri'
gyro bias                                    -I
accel bias                                           -I
===========  ==========  ==========  ======  ======  ======  ======  ======  ======

The bias rows also have ``I`` in the columns of bg_j and ba_j. Calibration columns (30 to 38)
are zero, and column 39 is ``W r``. With ``M`` split into its block columns ``Mphi``, ``Mv``
and ``Mp``, the block program writes, three columns at a time into a 15x3 scratch tile:

=========  ==================================================  ======================
columns    top nine rows                                       bias rows
=========  ==================================================  ======================
phi_i      ``-Mphi dR' + Mv [dv]x + Mp [dp]x``                 0
v_i        ``-(Mv + T Mp) Ri'``                                0
p_i        ``-Mp Ri'``                                         0
bg_i       ``G_i``                                             ``-I/sqrt(T wg)``, 0
ba_i       ``-M Ja - A_j``                                     0, ``-I/sqrt(T wa)``
phi_j      ``Mphi``                                            0
v_j        ``Mv Ri'``                                          0
p_j        ``Mp Ri'``                                          0
bg_j       ``G_j``                                             ``I/sqrt(T wg)``, 0
ba_j       ``A_j``                                             0, ``I/sqrt(T wa)``
residual   ``M r_top + G_j r_bg + A_j r_ba``                   ``r_bg/sqrt(T wg)``,
                                                               ``r_ba/sqrt(T wa)``
=========  ==================================================  ======================

Each product is taken block by block over the non-zero blocks of ``M``, in increasing block
index, as the program listing gives.

The program runs twice. The first pass only finds the largest exponent ``E`` of the non-zero
entries (0 if there is none). The second pass writes every entry as
``(m + 2^(d-1)) >> d`` with ``d = E - e``, zero for ``d >= 24``, into lane ``row mod 5`` of
word ``3q + row div 5`` for column q, with ``E`` in bits 127:120 of every word. Words leave in
increasing address, and a word is held while ``pi_wr_ready`` is low.

Delta read
~~~~~~~~~~

DELTA_DATA is term ``t`` (0 to 15) of the selected interval, the slot entry at offset ``t``,
with the mantissa in bits 23:0 and the exponent in bits 31:24. It reads 0 for an interval that
is not closed or a term above 15. A change of ``reg_delta_sel`` or of the closed mask takes
the memory port in the same cycle, ahead of the program, which waits a cycle. The value is
shown two cycles after the change, well inside the 16 cycles that the interface note allows.

Cycle counts
~~~~~~~~~~~~

The machine runs one element at a time, so its cycle counts are set by the program. The
unit testbench measures about 18,900 cycles for a sample (21 us at 900 MHz, about 2% of a
1 kHz sample period) and 23,800 cycles from ``pi_start`` to ``pi_done`` for a block with
the sequencer always ready. The close program takes about 26,000 cycles after the last
sample of an interval, and a sample that arrives meanwhile waits in the link. Two steps
save cycles without changing any result: a copy of a stored or constant entry skips the
arithmetic, and the destination word of an element is read while its products form.

Verification
~~~~~~~~~~~~

``tests/units/preint`` runs with ``make run``: lint, the check that the committed table equals
the generator's output, the model's float check, and the testbench under Verilator and the
four-state simulator. The testbench integrates 20 samples at constant rates (interval 0),
12 samples at random rates (interval 1) and leaves 3 samples open. It reads every delta of
interval 0 and requests its block while interval 1 integrates, then reads the deltas of
intervals 1 and 2, requests both blocks with random back-pressure (30% of cycles, and 90% in
a second run), and requests two intervals that are not closed. It then closes interval 2 and
five short intervals, so that slots 0 and 1 are written again, and reads the new interval 0's
deltas and the blocks of intervals 0 and 3. Interval 3's block is requested again with
RESIDUAL_EXP at 127 and at -128, which drives the saturation and the underflow to zero. Last,
a core reset in the middle of a sample's program must leave INTERVALS and DELTA_DATA at zero
and the next request in error. All 941 checks compare with the model's case files bit for
bit, and an assertion holds every control output known after reset.

The float check integrates the same constant-rate interval in float64 with the exact
exponential map, propagates the covariance and the bias Jacobians in float64, and compares:

- rotation entries within 2e-6 (seen 2.9e-8),
- velocity and position within 2e-5 of their norm (seen 3.9e-7 and 5.7e-7),
- the information ``B' B`` of the block within 1e-4 of its largest entry (seen 4.0e-6).

``B' B`` is compared because the float check uses the plain Cholesky root of ``P``, which
differs from ``W`` by a rotation.

``make break`` builds faulty copies (rounding by truncation in the normalizer, the wrong half
of a delta word, no error for an open interval, a rotation step of the wrong sign and no
velocity noise in the model), and each must fail its check.

Known limits:

- The kit's behavioural model of the 256x64 macro ORs write data into the old word, so no
  term can be overwritten in simulation with it (``make kitram`` misses 888 of 941 checks).
  The unit bench uses ``tests/units/preint/fakeram_256x64.sv``, which replaces the word as the
  macro's Liberty function does and keeps the kit model's read timing and X output.
- Trial synthesis of the unit alone (LVT with SLVT allowed, SS, 1.111 ns) gives about 11,200
  cells, 1,137 of them flops and about 10% of them SLVT, against a plan of 7,000. The microcode
  table takes about 1,400 of them. The synthesis estimate meets the clock, and its latest
  paths are the first multiplier stage and the inputs of the normalizer.
- Registers are read live, so a host write during a sample or block program changes its
  result.
- The covariance of a one-sample interval is singular in velocity and position, because one
  accelerometer noise drives both. The Cholesky pivot of the position block is then zero or
  negative, the seed gives zero, and the block's position rows come out zero, so such an
  interval adds no position information.
- The block takes about 23,800 cycles, most of the 30,000 cycles a frame that the
  throughput budget leaves for the IMU block, the move and the solve together. The block
  needs no row of the new frame, so a sequencer that starts it when the KEYFRAME command is
  taken, rather than after the move, hides it behind the last rows of the old frame.
