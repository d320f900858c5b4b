Sequencer
---------

The sequencer (``srif_sequencer``) decides what the array does next. It holds the command
queue and the keyframe count, reads each staged row's header, and chooses whether the row
folds, waits or is dropped. It runs the keyframe steps (move, IMU block, new slot) and the
solve between rows, clears the factor banks after reset, and is the single client of the
ingest staging port. It has no arithmetic of its own, so the frame-level model in
``model/srif_model.py`` describes it as an order of events rather than as bits.

Command queue
~~~~~~~~~~~~~

The queue holds four commands. The register file offers one command per accepted write of
COMMAND, as a one-cycle ``cmd_valid`` with ``cmd_data`` holding the opcode in bits 3:0 and
the interval index in bits 6:4. The sequencer raises ``cmd_ready`` whenever fewer than four
commands are held, so the register file answers SLVERR and sets ``ERROR[0]`` when
it sees ``cmd_ready`` low at the write. Opcodes other than 1, 2 and 3 are never queued.
A command is removed from the head when it completes:

- KEYFRAME completes when its new slot is opened, just before its frame-start row is loaded.
- SOLVE and SOLVE_APPLY complete at ``bs_done``.

Each completion gives one ``ev_cmd_done`` pulse (COUNTS[31:16]).

Clear after reset
~~~~~~~~~~~~~~~~~

After every core reset the sequencer is in the clearing state (STATUS[0]). It sends one
``clr_start`` pulse in the first cycle after reset and waits for a ``clr_done`` from every
cell. A done bit is collected from the second cycle after the pulse on, so a cell may report
done either as a pulse or as a level. No header is read and no row is loaded while clearing,
but ingest keeps staging rows.

Rows
~~~~

The loader takes the ring head whenever ``ring_count`` is not zero. Slot ``q`` of the ring
starts at word 18q of S0 for q < 14 and at word 18(q - 14) of S1 otherwise. The loader
reads word 0 of the slot, decodes the header and then does one of four things:

===========================================  =================================================
header and state                             action
===========================================  =================================================
frame_start                                  wait until KEYFRAME is at the queue head and no
                                             solve runs, then run the keyframe steps and fold
no frame_start, first column 84 (zero row)   pop without loading, and end the frame if the
                                             row carries frame_end
no frame_start, inside a frame               wait for the next local-store slot, then fold
no frame_start, outside a frame              pop without loading, ``ev_frame_order`` pulse
===========================================  =================================================

To fold, the loader reads words 1 to 17 of the ring slot and puts each one on the load bus
one cycle after its read data returns, with ``ld_col0 = 5(w - 1)``, ``ld_exp`` from header
bits 127:120 and ``ld_first`` on word 1. Every word is loaded even when the row starts
late, because ``ld_first`` clears the local-store slot. After the last word the loader
raises ``row_start`` with ``row_slot``, ``row_first`` (header bits 30:24) and
``row_older`` (the other slot), and ``ring_pop`` in the same cycle. The row is inside a
frame from the cycle of its ``row_start`` until a row with frame_end starts or a zero row
with frame_end is popped.

A header with first column 84 is a zero row that ingest staged only for its frame flags.
It never raises ``row_start``, so it gives no ``ev_row_folded`` and leaves ``last_track``
as it is.

Local-store slots are used in turn, 0 then 1. A slot is busy from its ``row_start`` until
its ``row_done`` bit, and a row waits while its slot is still busy, so at most two rows are
in flight and the later one always names the earlier one in ``row_older``. Each
``row_done`` bit gives one ``ev_row_folded`` pulse (ROWS) and copies that row's track id
(header bits 48:33) to ``last_track`` (TRACK[15:0]). Two ``row_done`` bits in one cycle
give two pulses in consecutive cycles.

Keyframe steps
~~~~~~~~~~~~~~

A frame-start row and a KEYFRAME command at the queue head start these steps, in this
order. Each step waits for the one before it to finish.

#. Drain: wait until neither local-store slot is busy.
#. Move: if five keyframes are held, pulse ``mv_start`` and wait for ``mv_done`` from every
   cell (collected as for the clear). Four keyframes are then held.
#. IMU block: if at least one keyframe is held, pulse ``pi_start`` with ``pi_interval``
   from the command and wait for ``pi_done``. If ``pi_error`` is high with ``pi_done``,
   the sequencer pulses ``ev_no_interval`` (``ERROR[4]``) and skips the fold. Otherwise it
   pulses ``blk_start`` with ``blk_slot`` = held keyframes - 1 (the newest slot) and
   waits for ``blk_done``.
#. Open: the held count rises by one, ``ev_frame_started`` (TRACK[31:16]) and
   ``ev_cmd_done`` pulse, and the command leaves the queue.
#. The frame-start row folds as above. A zero frame-start row is popped without a load
   instead, and the frame stays open unless the row also carries frame_end.

The first keyframe after reset skips the move and the IMU block.

Solve
~~~~~

A SOLVE or SOLVE_APPLY at the queue head starts when all of these hold: the clear is done,
no frame is open (the last row started, or zero row popped, carried frame_end, or none
has started since reset), neither slot is busy, and the loader is not loading a row or
running keyframe steps. The loader may still read a header and drop a row during the
solve, but no row can fold, because a frame-start row needs KEYFRAME at the head and no
other row is inside a frame. The sequencer pulses ``bs_start``, holds ``bs_apply`` high for the whole
solve when the opcode is 3, and waits for ``bs_done``.

Back-substitution owns the cells' bank ports and the boundary's reciprocal while the solve
runs. The sequencer passes ``bs_ext_valid`` to the cells' ``ext_valid`` and
``bs_rcp_valid`` to ``rcp_valid`` only from ``bs_start`` to ``bs_done``, and holds them
low otherwise. The data and address lines are wired straight through in the top.

A frame that never ends keeps a SOLVE at the head waiting, and a frame-start row that
meets a SOLVE at the head inside an unfinished frame waits for it. The front end must
therefore close every frame with a frame_end row.

Staging arbiter
~~~~~~~~~~~~~~~

The sequencer drives ingest's staging port for its clients with a fixed priority:

#. preintegration block writes (``pi_wr_*``, S1 word 126 + ``pi_wr_addr``),
#. the boundary (``bd_stg_*``, S1),
#. the cells in index order (``cell_stg_*``, S1),
#. the row loader (S0 or S1).

Selection is combinational and the port's ``stg_gnt`` is passed back to the selected
client only (``pi_wr_ready``, ``bd_stg_gnt``, ``cell_stg_gnt``). A two-stage tag follows
each granted read, and ``stg_rvalid`` is passed to the client that issued it, so every
client sees its read data two cycles after its grant, as on the port itself. Read data
(``stg_rdata``) goes to all clients. The clients work in different phases of the frame,
so the priority never delays the fold.

Status and events
~~~~~~~~~~~~~~~~~

``status`` gives STATUS bits 12:0 directly:

=====  =================  ================================================================
bit    field              set while
=====  =================  ================================================================
0      clearing           the bank clear after reset runs
1      folding            a slot is busy, or the loader is loading a row
2      block fold         ``pi_start`` to ``pi_done``, or ``blk_start`` to ``blk_done``
3      moving             ``mv_start`` to the last ``mv_done``
4      solving            ``bs_start`` to ``bs_done``
7:5    queued commands    commands in the queue, 0 to 4
10:8   keyframes held     0 to 5
11     start waiting      a frame-start row has been read and KEYFRAME is not at the head
12     idle               none of bits 0 to 4, queue and ring empty, loader idle
=====  =================  ================================================================

The event outputs are one-cycle pulses that the register file counts: ``ev_cmd_done``,
``ev_row_folded``, ``ev_frame_started``, ``ev_frame_order`` (a dropped row, ``ERROR[3]``)
and ``ev_no_interval`` (``ERROR[4]``). The register file counts ``ev_frame_order`` in
DROPPED[15:0] together with ingest's format drops.

Top level
~~~~~~~~~

The top (``srif``) holds no logic beyond a few gates. It contains every unit, the cells in
the generate loop ``gen_cells[c].u_cell``, and the five reset synchronizers of the plan
(section Clocks and resets):

==================  ==========  ==============  =================================
instance            clock       pin             output
==================  ==========  ==============  =================================
``u_rst_core``      clk_core    rst_core_n      ``rst``
``u_rst_imu_core``  clk_core    rst_imu_n       ``imu_rst_core``
``u_rst_cfg``       clk_cfg     rst_cfg_n       ``rst_cfg``
``u_rst_imu``       clk_imu     rst_imu_n       ``imu_rst``
``u_rst_core_imu``  clk_imu     rst_core_n      ``core_rst_imu``
==================  ==========  ==============  =================================

The wiring that is not a plain point-to-point connection is:

- ``cg_force`` is ``rst | scan_mode`` and goes to every unit with clock gates.
- The register file's ``err_set`` is ``{ev_no_interval, ev_frame_order, err_row_format,
  2'b00}``. The register file raises ``ERROR[1:0]`` itself.
- The move ring feeds cell c from cell ``(c + 15) mod NUM_CELLS``, because column k moves
  to column k - 15. At four cells this is cell c - 1.
- The staging read data goes from ingest to the sequencer, the boundary and every cell.
- Back-substitution drives the cells' ``ext_we``, ``ext_addr`` and ``ext_wdata`` directly,
  while its ``ext_valid`` and ``rcp_valid`` pass through the sequencer's solve grant.
- ``scan_out`` is tied low, because the chains are stitched after placement. ``scan_en``
  and ``scan_in`` have no load in the RTL for the same reason.
