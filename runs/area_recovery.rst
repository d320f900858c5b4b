Area recovery for release 1.2
=============================

Release 1.1 placed 166,135 standard cells, three quarters of them in the boundary cell and
the four rotation cells. Release 1.2 takes area out of those units without a change of
function, interface or constraints, and re-derives the outline at 53% utilization. The
plan's changes and their review are in the array note (sections Packet queue, Throughput
and size, Multiplier sharing and Size) and in the design review (section Review of the
area recovery). Release 1.1 is run 22, and release 1.2's layout is that of runs 26 and 27.

RTL
---

The rotation cells run every register group that is written as one on a clock gate of its
own. ASAP7 has no flop with an enable, so a register that keeps its value needs a
multiplexer that feeds its output back, and the gate removes it. The packet and
write-back queues hold three entries, the least that keeps the multiplier busy, and the
write-back register goes. Each cell fell from about 17,100 to about 14,000 cells.

The boundary took three attempts:

==================================================================  ========  =======
attempt                                                             cells     flops
==================================================================  ========  =======
release 1.1 (eleven 24x24 multipliers)                              40,305    5,424
1: three shared multipliers with reservation registers, the block   27,733    4,713
fold's multiply-accumulate on multiplier 3, narrow rounding shifts
2: the block fold's rows and coefficients, the hold, intake and     24,826    4,712
broadcast registers on clock gates
3: one shift in stage C, results read back from the intake, a       22,044    4,090
three-entry token file for the lanes, shifts and exponents, the
seed product on multiplier 1
==================================================================  ========  =======

The third attempt leaves the boundary 44 cells over its 22,000. What remains is mainly the
rounding of stage R with the broadcast, hold and result registers (about 3,700 cells,
five roundings in one cycle), the three multipliers (about 4,500) and the block fold
(about 5,900). The item stands in ``signoff/pending`` as ``boundary_cells``. The same
RTL synthesized alone gives 21,680, so the miss lies within the spread that synthesis
shows between equivalent versions, but the target is judged in the synthesis of the whole
block.

Runs
----

- Run 23 took the gated rotation cells and the first boundary attempt to GDS at an
  outline of 683 x 5,142 rows and sites. It placed 146,643 cells, 19,884 of them hold
  buffers, with +8.8 ps of setup at SS. Of the scan links, 8,146 joined two flops on
  one clock leaf and 14,960 flops on different leaves. After the tree only 16 of the
  first missed the 10 ps hold margin, against 7,287 of the second: the new clock gates
  had split the register tree into 1,840 leaves, and a link whose capture clock comes
  later than its launch clock needs hold buffers.
- Run 24 added the scan stitch by leaf after the tree (Floorplan note, section Scan).
  1,834 links changed leaf, and the layout took 4,952 hold buffers and 132,228 cells,
  with +29.7 ps of setup. A trial sign-off of this layout failed the electrical check on
  one port: a repair after the tree had removed the buffer in front of ``rst_core_n``.
- Run 25 took the final RTL at the outline derived from it (675 x 5,082), 126,488 cells,
  and lost the buffer of ``rst_imu_n`` the same way. The port buffers are now kept from
  every repair.
- Run 26 is the same with the port buffers kept: 125,601 cells, +39.6 ps of setup and
  +12.5 ps of hold in the flow's final report, and every port behind a buffer.
- Run 27 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_SIDE_BY_SIDE=1`` from
  a clean clone of 4689a1f placed beside the locked limits, with an empty build folder.
  Its layout is run 26's, DEF for DEF. Every own check passed (exit 0). Both sign-off
  runs failed one check, clock pin slew at typical, on one pin each (below). While the
  ECO sign-off ran, a ``make eco-timing`` on the same build at four threads rebuilt the
  ECO stages, and a rebuild at eight threads followed. The rebuilt files had the same
  sizes and the ECO netlist the same sha256 as the views written before, but the ECO
  sign-off of run 27 read a layout that was rewritten under it, so it does not count as
  a clean run.
- Run 28 lowers the slew aim of the routed balance stage and adds the same step to the
  ECO's final stage. Seven leaf buffers take the next larger size, the worst register
  clock pin comes to 65.4 ps at SS (66.0 ps in the ECO), and the design keeps +39.6 ps
  of setup and +12.5 ps of hold (ECO: +5.4 and +12.5 ps) on 125,556 cells. Only the
  sign-off command's clock check was run on it, and it passes for both databases
  (below).

The global route of run 26 finds 979 gcell edges over their adjusted capacity by 1,013
tracks, all with free tracks (run 22: 333 edges and 336 tracks), and detailed routing ends
with no violation.

Before and after
----------------

Release 1.1 is run 22. Release 1.2's synthesis figures come from ``make synth`` at
4689a1f, its layout figures from run 26 (the same layout as run 27), and its sign-off
figures from run 27's sign-off of the original database.

==================================  =======================  =======================
figure                              run 22 (release 1.1)     runs 26 and 27 (1.2)
==================================  =======================  =======================
boundary cell, synthesis            40,305 cells             22,044 cells
rotation cells 0 to 3, synthesis    17,364, 17,066,          14,326, 13,901,
                                    16,886, 17,226           13,949, 14,133
back-substitution, synthesis        9,567                    9,568
preintegration, synthesis           11,458                   11,475
configuration, IMU link, ingest,    4,591, 2,521, 3,033,     4,634, 2,521, 3,060,
sequencer, synthesis                1,604                    1,716
whole block, synthesis              141,825 cells            111,525 cells
flops                               25,487                   22,533
standard cells as placed            166,135                  125,601
hold buffers as placed              13,630                   4,887
design area (cells and macros)      31,595 um2               27,362 um2
die                                 293.65 x 195.75 um       276.59 x 184.41 um
die area                            57,482 um2               51,006 um2
utilization at the floorplan        53.6%                    53.0%
design area / core (flow report)    56%                      55%
setup WNS, TNS (flow, SS)           +48.5 ps, 0              +39.6 ps, 0
hold WNS (flow, FF)                 +12.9 ps                 +12.5 ps
SLVT share of placed cells          2.30%                    3.29%
static IR drop VDD, VSS             1.33%, 1.32%             1.17%, 1.36%
power, workload at TT (sign-off)    74.0 mW (dynamic 72.8,   62.1 mW (dynamic 60.9,
                                    leakage 1.23)            leakage 1.20)
standard-cell area (sign-off)       21,567 um2               17,342 um2
core utilization (sign-off)         56.0%                    54.7%
setup, hold (sign-off, SS, FF)      +48.5 ps, +12.9 ps       +50.4 ps, +12.3 ps
dense rows (bench_row_cycles)       3,748                    3,749
IMU block, move, solve              62,148, 420, 7,072       62,340, 420, 7,072
frame (formula)                     5,691,640                5,693,332
frame (make frame)                  5,688,766                5,649,422
==================================  =======================  =======================

The rotation cells and the boundary take 77,353 cells at synthesis against 110,847. The
hold buffers fall to 4,887 with the scan stitch by leaf, although the gated groups
split the register tree into 1,840 leaves. Row and block cycles are those of the locked
testbench's runs in run 27's sign-off.

The power falls by 11.9 mW, all of it dynamic (leakage 1.23 to 1.20 mW). In run 27 the
standard cells take 17.4 mW and the memories 44.7 mW by the specification's macro
figures. Release 1.1's split between cells and memories was
not recorded.

Sign-off of run 27
------------------

::

    run 27, make signoff at 4689a1f, started 20:51, ended 23:27 (UTC, 2026-12-24)
      own checks exit 0, sign-off exit 1, ECO sign-off exit 1
      SIGNOFF FAIL srif (not signed off): 26 passed; failed: mutants, clocks
      FAIL  clocks       20 of 22 items passed
              fail slew/func/TT: 61.48 ps (at most 60), u_preint.pc_q[1]$_SDFFE_PP0P_/CLK; 1 of 22533 pins over
      FAIL  mutants      1 of 2 items passed
              fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
      PASS  goals        3 of 3 items passed
      PASS  drc          3 of 3 items passed
      PASS  gatesim      24 of 24 items passed

The ECO run failed the same two checks (61.818 ps on the same pin, 25 of 30 mutants), and
it does not count as clean (section Runs). Every other check passed in both. The record
run wrote ``runs/signoff.csv`` in its clone, which is not taken, since both runs failed.

The clock pin is the one that the routed balance stage had held to 79.9 ps at SS, where
the stage assumed typical at two thirds of SS. Commit 19ae3ac lowers the aim to 70 ps
and adds the step to the ECO (run 28). The sign-off command's clock check alone
(``--only clocks``, own output folders) passes on run 28 for both databases::

    PASS  clocks       22 of 22 items passed, 3808 s
    SIGNOFF PARTIAL srif (not signed off): 1 passed
    PASS  clocks       22 of 22 items passed, 3087 s
    SIGNOFF PARTIAL srif_eco (not signed off): 1 passed

No other check was run on run 28.

The mutant check misses its 85% by one mutant. Survivors 9, 10, 17 and 23 lie in logic of
release 1.2 that the locked testbench does not reach, and survivor 8 in the unchanged IMU
link. They stand in ``signoff/pending`` as ``srif*:mutants``. The testbench is locked, so
its runs stay as they are. These test changes would catch them:

- 9, a store entry's clock gate with its clock inverted: a bound monitor in the
  testbench that fails when a gated register of a rotation cell changes other than at a
  rising edge of clk_core.
- 10, ``scan_mode`` stuck at 0 in ``cg_force``: a run with ``scan_mode`` high that
  shifts a pattern through the RTL's chains of gated registers, or an assertion that
  ``cg_force`` follows ``scan_mode``.
- 17 and 23, the compares of the second x read: a case with pairs of one slot and entry
  back to back while a load word or the word sequencer holds the same entry, so that the
  x read must wait.
- 8, ``wr_run`` of the IMU link stuck at 0 in the logic of ``wr_start``: a write request
  that arrives while the previous write is still running.

.. image:: area_recovery.png

The placed layout of run 26: the banks and staging memories on the south edge, the
preintegration memories above them and the keep-out in the north-east corner, on the
smaller die.

ECO before and after
--------------------

``make eco-timing`` on run 26's layout with the ECO of commit a680fe1, one mode and corner
a layout session, in ps. WNS is the worst setup slack and hold the worst hold slack.

===========================================  =====  ======  ======  =====  =====
layout and extraction rules                  mode   corner  WNS     TNS    hold
===========================================  =====  ======  ======  =====  =====
(a) signed-off layout, kit rules             func   SS      +37.2   0      +32.0
                                             func   FF      +273.0  0      +12.4
                                             shift  SS      +936.3  0      +32.0
                                             shift  FF      +965.5  0      +12.4
(b) signed-off layout, raised rules          func   SS      +28.8   0      +32.1
                                             func   FF      +269.8  0      +12.4
                                             shift  SS      +933.6  0      +32.1
                                             shift  FF      +964.1  0      +12.4
(c) ECO layout, final, raised rules          func   SS      +5.1    0      +32.1
                                             func   FF      +262.7  0      +12.2
                                             shift  SS      +932.9  0      +32.1
                                             shift  FF      +963.7  0      +12.2
===========================================  =====  ======  ======  =====  =====

The raised capacitance alone costs 8.4 ps at SS (release 1.1: 9.5 ps), and the swaps and
remaps another 23.7 ps after the repair (19.1 ps). The ECO swaps 38,284 cells and remaps
11,433 into 22,866. The repair resizes 2,392 cells and adds 2 buffers and 58 hold buffers
in two rounds, the useful-skew step puts six clock buffers ahead of nine registers and
adds 8 hold buffers, the shift stage adds 40 hold buffers, and the final stage resizes
one leaf clock buffer. The ECO's layout holds 137,148 standard cells
(release 1.1: 180,501), 4.1% of them SLVT. The table is the same with the ECO of run 27,
which lacked the leaf clock buffer step (below).
