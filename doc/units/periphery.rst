Periphery
---------

The periphery brings data into the core clock domain and takes results out of it. Row
ingest stages measurement rows, the IMU link carries samples across from clk_imu, the
configuration unit holds the AXI4-Lite slave and the register file, and back-substitution
streams the increments. The wrappers are the only modules that name kit cells or macros.
The bit-exact models are ``model/srif_ingest.py``, ``model/srif_regs.py`` and
``model/srif_backsub.py``.

Row ingest
~~~~~~~~~~

``srif_ingest`` takes measurement beats, unpacks them into staging words and writes each
accepted row into the next free slot of the staging ring in S0 and S1. It owns both
staging memories and serves the sequencer's staging port.

=================================  ======  ==================================================
port                               dir     use
=================================  ======  ==================================================
``meas_*``                         in/out  measurement stream, as in the interface note
``stg_req``, ``stg_we``,           in      one staging access a cycle, always granted
``stg_mem``, ``stg_addr``,
``stg_wdata``
``stg_gnt``                        out     ``stg_req`` while out of reset
``stg_rvalid``, ``stg_rdata``      out     read data two cycles after the granted read
``ring_count[4:0]``                out     rows staged (0 to 21)
``ring_head[4:0]``                 out     slot of the oldest staged row
``ring_pop``                       in      the head row has been loaded
``err_row_format``                 out     one-cycle pulse per row dropped for its format
``zero_row``                       out     one-cycle pulse per all-zero row
=================================  ======  ==================================================

Beats enter a two-entry skid buffer. ``meas_tready`` is high when the core is out of reset,
the skid buffer has room and fewer than 21 rows are staged. The unpacker then works on the
oldest beat:

- The first beat of a row gives the row exponent, frame_start, frame_end and the track id
  (``meas_tuser``). A row is written only into a free slot, so the unpacker waits at a
  first beat while the ring is full.
- A beat is a format error when its first_col is above 84, or when it is not the first
  beat and its first_col is below the previous beat's plus four. The row is then dropped
  with one ``err_row_format`` pulse, and its remaining beats are taken and discarded up to
  ``meas_tlast``. Reserved bits 127:113 are not checked.
- Each entry goes to column first_col + n (n = 0 to 3); entries above column 84 are
  ignored. An entry of 800000h is stored as 800001h, the mantissa -(2^23 - 1).
- Staging words are written in increasing order. A word is written as soon as the beats
  have moved past its columns, with zeros for columns that no beat carried, and after
  ``meas_tlast`` the remaining words up to word 17 are written as zeros.
- A row with no non-zero entry in columns 0 to 83 gives one ``zero_row`` pulse and is
  dropped. A zero row that carries frame_start or frame_end is staged like any other row
  instead, with f = 84, so that the sequencer sees its flags.
- The header is written last, with the first non-zero column f, and the row is committed
  (``ring_count`` rises) in the cycle the header reaches the memory.

After a core reset the unpacker discards beats until it sees a beat that starts a row and
carries frame_start. The first beat after reset counts as the start of a row, and so does
every beat after one with ``meas_tlast``. Discarded beats are not counted.

Every staging word carries the row exponent in bits 127:120, the header as well as the data
words. Data word w holds columns 5(w - 1) to 5(w - 1) + 4 in lanes 0 to 4, bits 119:0, with
lane l in bits 24l + 23:24l. Slot q starts at word 18q of S0 for q < 14 and at word
18(q - 14) of S1 for q = 14 to 20, so ingest never writes S1 words 126 to 255.

Staging port requests are registered, so the macro inputs come from flops. A request
presented in cycle t reaches the macro in cycle t + 1, and read data is returned with
``stg_rvalid`` in cycle t + 2, taken straight from the macro output through a two-way
select. The port has the memories in every cycle it asks for them, and ingest's own writes
wait in a one-word register for a cycle without a port request.

Configuration
~~~~~~~~~~~~~

``srif_cfg`` holds the AXI4-Lite slave on clk_cfg and the register file on clk_core. The
register map, reset values and responses are those of the interface note, section
Registers; ``model/srif_regs.py`` gives the same map for the testbenches.

Crossing
^^^^^^^^

clk_cfg is clk_core divided by two with aligned rising edges, so the crossing is timed and
has no synchronizers. A flop on clk_cfg toggles every cycle. The core samples it twice, and
the difference of the two samples is the phase enable, high in the core cycle that ends on
a clk_cfg edge. Every value from the cfg side is sampled only in that cycle, so each clk_cfg
cycle is seen exactly once.

The slave hands an access to the core with a toggle. When it has the address (and for a
write also the data) it flips ``req_toggle`` and holds the access on its flops. The core
takes the access when the phase enable is high and ``req_toggle`` differs from its own copy,
runs it, and flips ``rsp_toggle`` with the response on its flops. The slave takes the
response on the first clk_cfg edge that sees ``rsp_toggle`` changed. A toggle is a level
that stays until the other side takes it, so no event is lost or seen twice. An access
takes about four clk_cfg cycles from its last handshake to its response.

Resets
^^^^^^

The synchronized core reset is a clk_core flop, and every clk_cfg edge is also a clk_core
edge, so a single clk_cfg flop (``core_down``) samples it as an ordinary timed path. The slave
reads only this copy. The core clears its response toggle with the same copy and not with
the core reset itself. A toggle cleared by the core reset could change in the clk_cfg cycle
before the copy rises, and a slave that is waiting for a response would take it as one. The
core looks at the cfg domain's synchronized reset directly.

- A configuration reset clears the slave, and the core clears its copy of the handshake as
  long as it sees the configuration reset. An access that the core has already taken runs
  to its end, so a command write gives its command once, and its response is lost with the
  slave. An access that the core has not taken is lost whole.
- A core reset clears the register file and the core side of the handshake. An access that
  the slave has already handed over is answered with SLVERR and read data 0. An address,
  write data or read address that the slave holds but has not handed over stays there and
  is handed over after the reset.

The ready outputs are flops, so they follow a reset one clk_cfg edge late. The port sees
the following:

==================  ==============================================================
reset               ``cfg_awready``, ``cfg_wready``, ``cfg_arready``
==================  ==============================================================
cfg, asserted       low from the first clk_cfg edge after the synchronized reset
                    rises. A handshake on that edge is lost with the slave.
                    ``cfg_bvalid`` and ``cfg_rvalid`` fall on the same edge.
core, asserted      low from the second clk_cfg edge after the synchronized core
                    reset rises (the first sets ``core_down``), which is three or
                    four clk_core cycles. A handshake on the second edge is held
                    in the slave until the reset ends.
either, released    high again from the first clk_cfg edge after the reset, or
                    ``core_down``, falls
==================  ==============================================================

Access order
^^^^^^^^^^^^

Accesses are served one at a time. Every AXI4-Lite output comes straight from a clk_cfg
flop, so no path runs from an input port to an output port, and the slave holds each
channel in a register of its own (AW, W and AR). A ready is high while the slave is idle
and its channel's register is empty, and ``cfg_arready`` is also low while a write half is
held. AW, W and AR can therefore all be taken on one edge. A held write always goes before
a held read, so a write offered in the same cycle as a read is answered first and the read
returns the written value. AW and W are taken in either order and held until both are
there. The ready signals fall on the edge that hands an access to the core and rise on the
edge that sees its response taken.

A write is decided by the first rule that applies:

========================================================  ===========  =====================
condition                                                 response     effect
========================================================  ===========  =====================
address is not a register address (misaligned included)   DECERR       none
``cfg_wstrb`` is not Fh                                   SLVERR       none
register is read-only                                     SLVERR       none
COMMAND with an opcode other than 1, 2 or 3               SLVERR       ERROR[1] set
COMMAND while ``cmd_ready`` is low                        SLVERR       ERROR[0] set
ERROR                                                     OKAY         bits written 1 clear
COMMAND                                                   OKAY         one command
read-write register                                       OKAY         stored bits written
========================================================  ===========  =====================

A read of an address outside the map gives DECERR with data 0, and a read of COMMAND gives
0 with OKAY. Unused bits read as 0.

Command offer and events
^^^^^^^^^^^^^^^^^^^^^^^^

A good COMMAND write raises ``cmd_valid`` for exactly one clk_core cycle, with
``cmd_data`` holding the opcode in bits 3:0 and COMMAND bits 10:8 in bits 6:4. The command
is taken when ``cmd_ready`` is high in that cycle. ``cmd_ready`` must not depend on
``cmd_valid``. COUNTS[15:0] counts the commands taken.

``err_set[4:0]`` sets the ERROR bits of the same index; bits 0 and 1 also come from the
command check. A set and a clear of one bit in the same cycle leave it set. DROPPED[15:0]
counts ``err_set[2]`` and ``err_set[3]`` pulses, since a row with a format or frame-order
error is always dropped. ``cnt_cmd_done``, ``cnt_row_folded``, ``cnt_frame_started`` and
``cnt_zero_row`` count into COUNTS[31:16], ROWS, TRACK[31:16] and DROPPED[31:16]. Every
counter wraps. STATUS shows ``status[12:0]``, TRACK[15:0] shows ``last_track``, INTERVALS
shows ``intervals_status`` with bits 15:9 forced to 0, and DELTA_DATA shows ``delta_data``.

Register outputs
^^^^^^^^^^^^^^^^

=====================  ======  ===================================================
output                 width   contents
=====================  ======  ===================================================
``reg_imu_dt``         24      IMU_DT, 10624Eh after core reset
``reg_bias``           144     BIAS[i] in bits 24i + 23:24i
``reg_residual``       360     RESIDUAL[i] in bits 24i + 23:24i
``reg_residual_exp``   8       RESIDUAL_EXP
``reg_rot_i``          216     ROT_I[i] in bits 24i + 23:24i
``reg_delta_sel``      8       DELTA_SEL interval in bits 2:0, term in bits 7:3
=====================  ======  ===================================================

The outputs change one clk_core cycle before the core hands the write response to the
slave.

IMU link
~~~~~~~~

``srif_imu_link`` is an asynchronous FIFO of four 160-bit samples. The entries and the
write pointer are on clk_imu. Both pointers are 3-bit Gray codes and cross through
``srif_sync``. The read side has a one-sample output register, so ``smp_valid``,
``smp_data`` and ``smp_ready`` form an ordinary valid-ready port on clk_core. A sample
reaches the output about four clk_core cycles after its write pointer changes.

===========================  ========  ==================================
clear                        clock     asserted by
===========================  ========  ==================================
write side (``wr_clear``)    clk_imu   ``imu_rst`` or ``core_rst_imu``
read side (``rd_clear``)     clk_core  ``rst`` or ``imu_rst_core``
===========================  ========  ==================================

Either pin reset therefore clears both sides, each on its own clock, and the samples in the
FIFO are dropped. The two clears start and end at different times, so each side also keeps
an alive level (high when out of clear) and watches the other side's through a
synchronizer. A side latches the other side's alive level whenever it sees it low, and after
its own clear it starts only with that latch set and the other side alive again; starting
uses the latch up. ``imu_ready`` is the write side's run flag, without its clear and with
the FIFO not full, and ``smp_valid`` is low during the read side's clear. ``imu_ready`` is
therefore low while either domain is in reset and until both sides have been cleared and
released, and a sample offered in the first cycle after that is taken normally. After a
core reset pin falls, ``imu_ready`` can stay high for up to three clk_imu cycles until
``core_rst_imu`` rises, and samples taken then are dropped with the others. Because
the latch holds, the scheme needs no ratio between the two clocks, only that each clear
lasts two cycles of the other clock, which the 18-cycle reset release count gives.

Back-substitution
~~~~~~~~~~~~~~~~~

``srif_backsub`` solves R d = z from row 83 up and streams d on ``inc_*``. A ``bs_start``
pulse starts a solve, and ``bs_apply`` in that cycle selects SOLVE_APPLY. ``bs_done`` is a
one-cycle pulse after the last increment beat has been taken and every bank write has
left. The unit runs on its own clock gate, enabled from ``bs_start`` to ``bs_done`` and
forced open by ``cg_force``.

Reads
^^^^^

For row i the unit reads the row's words bank by bank, starting with bank i mod 4 so that
the first entry is the diagonal, and each bank's words in order. The bases follow the plan
(section Factor banks). Every factor word is followed by two reads of the increment store
(below) that hold d for the word's five columns. A read is presented on the bank's ext port
from a flop, and its data is taken two cycles later. A two-word queue between the reads and
the serializer keeps the bank reads ahead of the multiplier. The serializer passes one
entry a cycle: the diagonal goes to the reciprocal (``rcp_valid`` with the entry and the
row exponent), z and every R(i, k) with i < k < 84 go to the multiplier. Entries of
800000h are read as -(2^23 - 1).

Arithmetic
^^^^^^^^^^

The row exponent cancels out of the sum, so the sum is kept relative to the row. Let
``eref`` be the larger of -10 and the largest exponent of the non-zero d found so far in
the solve. The 80-bit accumulator has its LSB at 2^(eref - 44) times the row scale, and
its terms are::

    T(p, q) = (((p * 2^33) >> u) + 1) >> 1,  u = min(127, max(0, q + 10))

with arithmetic shifts, which is p * 2^(22 - q) rounded to nearest with ties towards plus
infinity. With mantissas m and exponents e, and d(k) = (dm(k), de(k))::

    acc  = T(z(i) * 2^22, eref) + sum over k = i+1 .. 83 of T(-R(i,k) * dm(k), eref - de(k))

The terms are exact when q is at most 22, the bound of the terms keeps the accumulator
within 79 bits, and the order of the sum does not matter. With ``lead(x)`` the position of
the highest bit that differs from the sign bit (-1 for 0 and -1)::

    normalize(x) = ((((2x) >> s) + 1) >> 1, s),  s = max(0, lead(x) - 21)

gives a mantissa of magnitude at most 2^22. Then::

    (a, sh)        = normalize(acc)
    (m_inv, e_inv) = reciprocal(R(i,i), e(i))
    (dm, s)        = normalize(a * m_inv)
    de             = s + sh + eref + e(i) + e_inv - 66

A result with dm = 0 or de < -128 is the zero increment (0, 0). A result with de > 127 is
(+-(2^23 - 1), 127) with the sign of dm. ``reciprocal`` is the boundary cell's, as the
model's ``srif_arith.reciprocal`` gives it.

The one 24x24 multiplier has two stages (a 24x12 split), then the alignment shift, the
rounding increment and the accumulation take a stage each. The final multiply by the
reciprocal uses the same multiplier once the row's terms have drained, and its product is
loaded into the accumulator so that one normalizer serves both steps.

Increment store
^^^^^^^^^^^^^^^

Each d(k) is kept in bank k mod 4, in the words above the factor rows: word
250 + (k div 4) div 4, 32-bit lane (k div 4) mod 4, with the mantissa in bits 23:0 and
the exponent in bits 31:24 of the lane. The unit writes d(i) by reading its store word,
merging the lane and writing the word back before the next row starts. Words 250 to 255 of
every bank therefore change during a solve, and the lanes that hold no increment keep their
old contents. A store in flops would take 2,688 flops with their read multiplexer, about
6,000 cells more. Trial synthesis of the unit alone gives about 9,200 cells at 1.111 ns.

Output and z
^^^^^^^^^^^^

Increments go out in the beat format of the interface note, section Increments, d(83 - 2n)
in bits 31:0 and d(82 - 2n) in bits 63:32, with ``inc_tlast`` on beat 41. A two-beat queue
holds them, and an even row starts only when the queue has room for the beat it finishes,
so back-pressure on ``inc_tready`` stalls the solve between rows. With SOLVE_APPLY, the
bank 0 word that holds z is written back with the z lane cleared in the cycle after it
returns, while the solve reads it anyway. The unit also ORs the size bits of every word of
the row without z, and as the row commits it sends the row's new headroom, 20 less the bit
length of its largest entry, to the boundary's factor row table (``bs_size_valid``,
``bs_size_row``, ``bs_size_headroom``, one cycle). With an idle consumer a solve takes
about 7,050 clk_core cycles.

Limits
^^^^^^

The accumulator LSB is 44 binary orders below ``eref``. A row whose sum lies n orders
below ``eref`` keeps about 67 - n bits before the final rounding, so an increment more than
about 43 orders below the largest one of the solve loses precision. The spread case of the
unit testbench puts the lower rows about 40 orders below, where the per-term rounding shows
in the result.

Wrappers
~~~~~~~~

==========================  ============================================================
module                      contents
==========================  ============================================================
``srif_sram_256x128``       ``fakeram_256x128`` as ``u_macro``; ports ``clk``, ``ce``,
                            ``we``, ``addr[7:0]``, ``wdata``, ``rdata``
``srif_sram_256x64``        ``fakeram_256x64`` as ``u_macro``, the same with 64 bits
``srif_clock_gate``         ``ICGx1_ASAP7_75t_R`` as ``u_icg``: ENA from ``enable``,
                            SE from ``test_enable``
``srif_sync``               two flops, ``sync_meta`` then ``sync_out``, with a
                            synchronous reset, WIDTH bits wide
``srif_reset_sync``         ``async_meta`` and ``async_out`` cleared by the pin, then
                            ``sync_meta``, ``sync_out``, the release count and ``rst_reg``
==========================  ============================================================

SRAM read data is valid only in the cycle after a read with ``ce`` high, because the kit
model drives X otherwise. The testbenches use the project's own models of the two macros
in ``tb/models``. They store the written word exactly, return the old word on a write, and
keep ``rd_out`` when ``ce`` is low, or drive X when ``FAKERAM_IDLE_X`` is defined. The kit's
Verilog model of ``ICGx1_ASAP7_75t_R`` is in the kit's sequential cell file
(``verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``), and the testbenches compile it from
there.

The reset synchronizer's two plain flops carry both edges, so assertion and release reach
the domain on its own clock edge. Assertion reaches the output on the third clock edge after
the pin. The release waits for a 5-bit count that starts when ``sync_out`` releases and
stops at 16, so the output is released on the 21st clock edge after the pin, and a gated
pipeline whose gate the reset forces open sees at least 16 cycles of it. ``scan_mode``
holds the output released. None of these flops is scanned.

Unit testbenches
~~~~~~~~~~~~~~~~

Each unit has a testbench under ``tests/units`` with a Makefile whose ``lint``,
``verilator`` and ``fourstate`` targets build in ``/var/cache/srif-build/periphery``;
``fourstate`` runs the four-state simulator. Every run takes under ten seconds.

=============  ===========================================================================
unit           what the testbench checks
=============  ===========================================================================
ingest         250 random rows with gaps, format errors, zero rows, -2^23 entries and cut
               rows before the first frame start, against ``model/srif_ingest.py``, with
               gaps and again back to back; every
               staged word read back through the port, which also steals cycles; the ring
               held full for a while; IMU block words untouched
cfg            about 400 random accesses from ``model/srif_regs.py`` with AW and W skewed
               both ways, error responses, command overflow and back-to-back accesses; a
               write and a read in one cycle; a configuration reset at 16 points of a
               command write; a core reset at 12 points of a read or write, then a write
               offered from the first cycle after release
imu_link       60 resets of one pin alone in mid-traffic, with full and empty FIFO, against
               order, loss, stale samples and ``imu_ready`` in reset
backsub        five factors (dense, sparse, wide exponents, zero diagonal and -2^23
               entries, widely spread increments) against ``model/srif_backsub.py``, solve
               then solve-apply, with random and heavy back-pressure; bank images compared
               word by word after each solve; the headroom of every row from a
               solve-apply, in order from row 83, and none from a plain solve (``make
               size-bad`` must fail on a solve that measures rows with z, and does);
               the case generator prints the error of the dense, sparse and spread
               solves against a floating-point solve (about 3e-7 of the largest
               increment)
wrappers       reset assertion, counted release and scan_mode; SRAM write and read back;
               synchronizer latency; clock gate enable and test enable
=============  ===========================================================================
