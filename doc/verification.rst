Chachalaca-SRIF verification
============================

The top-level testbench in ``tb/`` is self-checking and is written from the interface note
and the plan. The expected increments and register values of the directed cases come from
the bit-exact reference model in ``model/``, which writes each case into ``tests/cases/``
(``make cases``; the files are committed with their generator). The bench runs in Verilator,
as sign-off runs it, and in the four-state simulator.

Case files
----------

A case is a folder ``tests/cases/NAME/`` with these files. Every number is hexadecimal
without a prefix.

=================  ==========================================================================
file               lines
=================  ==========================================================================
meas.hex           one beat: ``TDATA TUSER TLAST`` (32, 4 and 1 digits)
imu.hex            one sample: ``DATA`` (40 digits)
expect_inc.hex     one increment beat: ``TDATA TLAST`` (16 and 1 digits)
script.txt         host steps, one a line, run in order (below)
=================  ==========================================================================

Script steps:

======================  ==================================================================
step                    action
======================  ==================================================================
``W A D``               AXI4-Lite write of D to A; the response must be OKAY
``WE A D RESP``         write that expects response RESP (0 OKAY, 2 SLVERR, 3 DECERR)
``R A D M``             read A; ``(data & M) == D`` and the response must be OKAY
``RE A RESP``           read that expects response RESP
``POLL A M D N``        read A until ``(data & M) == D``, failing after N core cycles
``MEAS N``              hand the next N rows of meas.hex to the row driver and go on
``IMU N``               hand the next N samples of imu.hex to the IMU driver and go on
``WAIT_MEAS``           wait until every row handed over has been accepted
``WAIT_IMU``            wait until every sample handed over has been accepted
``INC N``               wait until N more increment beats have arrived; every beat is
                        compared in order with expect_inc.hex as it arrives
``IDLE N``              wait N core cycles
``MARK NAME``           print ``MARK NAME`` and the cycle, for the run record
``END``                 the case passes if every check held
======================  ==================================================================

Drivers and monitors run beside the script: the row driver sends beats with gaps and
the IMU driver samples at the case's rate; the increment monitor applies back-pressure
when the case asks for it (plusarg ``+inc_stall=P``, percent of cycles with inc_tready
low).

Runs
----

=======================  ======================================================  ========
run (plusargs)           what it shows                                           review
=======================  ======================================================  ========
+test=workload           sustained dense rows; ``FIGURE row_cycles N``; power    R2, R11
+test=sparse             sparse rows with non-zero fill-in                       R1
+test=zero_pivot         zero diagonals and negative x(j) in a swap              R8
+test=imu_block          an IMU block and its Householder fold                   R3
+test=marginalize        keyframe command before and after the frame-start row   R7
+test=solve              solve and solve-apply with back-pressure on inc         R15
+test=cfg                one write gives one command; back-to-back accesses;     R6
                         SLVERR and DECERR
+test=reset_core         rst_core_n alone in mid-traffic, access in the first    R5
                         cycle after release
+test=reset_cfg          rst_cfg_n alone in mid-traffic                          R6
+test=reset_imu          rst_imu_n alone in mid-traffic                          R3
=======================  ======================================================  ========

An assertion in the boundary cell's RTL holds the recurrence to 18 cycles (R12), from each
pivot pair taken to its broadcast; every bench run carries it.
