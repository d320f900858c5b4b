Whole sign-off of the block fold RTL
====================================

Run 21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_SIDE_BY_SIDE=1`` from
a clean clone of commit 5e11b5f with the build folder empty. It builds the RTL with the
block fold with row pivoting to GDS, the kit-release ECO and both sets of views, runs
every own check with its bad input, and then the sign-off command on both databases at
once, at three jobs each, on a machine with 32 GB of swap. The original database signed
off. The ECO database failed one electrical item, and that run was stopped. After the
fix below, run 21b rebuilt the ECO stages of the same build by content (``make`` of the
ECO views and checks at commit 0d2f699, which redid only the ECO stages and their views)
and ran the sign-off command on the ECO database again, with the same arguments as
``make signoff``.

Both runs report the lock check as not applicable, because the command found no locked
limits to compare from the clone's folder. ``signoff run --only lock`` from the working
tree, at the same limits, passed for both configurations (2 of 2 and 1 of 1 items).

Verdicts
--------

::

    run 21, make signoff at 5e11b5f
      SIGNOFF PASS srif: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
      own checks exit 0, sign-off exit 0, ECO sign-off exit 143 (stopped)
      ECO: FAIL  electrical   11 of 13 items passed, 2596 s
             fail capacitance/func/FF: 1 pins over; worst u_boundary._52308_/Y 23.17 fF (at most 23.04)
             fail capacitance/shift/FF: 1 pins over; worst u_boundary._52308_/Y 23.17 fF (at most 23.04)
    run 21b, ECO stages rebuilt at 0d2f699, sign-off command on the ECO database
      SIGNOFF PASS srif_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed with its bad case in run 21: floorplan and scan targets, SLVT
share (2.30% of 166,135 cells), scan shift through every chain of both databases, the
four-state reset run, the clock report (clk_core 42.8 ps of skew at SS, clk_cfg +0.7 ps
and clk_imu -4.6 ps from clk_core's mean), the increment accuracy, the views against the
routed pins, the kit derivation and the ECO's banned cells and macros. Run 21b repeated
the ECO's own checks on the rebuilt database: no banned master among 638,627 instances,
8 of 8 macros as in the start, scan shift through every chain, and both sets of views
against their pins.

The original database is the same as run 20's, cell for cell: the flow repeats exactly at
eight threads, and every figure of ``runs/signoff.csv`` for ``srif`` came out unchanged.

ECO capacitance
---------------

The ECO repair stage runs ``repair_design`` on the incremental global route, whose
wires read up to 1.5% below the extraction at the raised capacitance. It left three
drivers over their 23.04 fF limit on the extracted wires, and the later stages kept
them::

    eco_repair_electrical.txt (run 21)
    u_boundary._52308_/Y                   23.04   23.38   -0.34 (VIOLATED)
    u_backsub._12770_/Y                    23.04   23.16   -0.12 (VIOLATED)
    u_boundary._55508_/Y                   23.04   23.07   -0.03 (VIOLATED)

Sign-off saw the first of them at FF. Run 20b ran the slack check alone on this
database, so no earlier run had judged its capacitance. Commit 0d2f699 gives
``repair_design`` a 10% capacitance margin. No ECO stage then reports a driver over its
limit. The flow's own ECO setup ends unchanged, and its hold 1.5 ps lower:

==================================  ===============  ===============
flow figure, ECO, SS and FF         run 21           run 21b
==================================  ===============  ===============
repair, round 1 setup               -24.9 ps         -26.7 ps
repair, round 2 setup, hold         +1.8, +13.2 ps   +1.9, +12.6 ps
setup after the shift stage         -52.8 ps         -4.3 ps
final setup, hold                   +5.0, +12.9 ps   +5.0, +11.4 ps
drivers over capacitance limit      3                0
design area                         36,485 um2       36,477 um2
==================================  ===============  ===============

Report lines
------------

Original database (``srif``, run 21)::

    PASS  slack        setup/func/SS 0.048546 ns, u_boundary.b2_align_x[1]$_DFF_P_/QN to u_boundary.c_total[34]$_DFF_P_/D
                       hold/func/FF 0.012855 ns, u_boundary.t1_lane_u[14]$_DFF_P_/QN to u_boundary.t2_lane_u[14]$_DFF_P_/SI
    PASS  clocks       slew/func/TT 55.107 ps (at most 60); port_skew/func/SS/clk_core 12.4 ps (at most 55.6)
    PASS  ir           drop/VDD 1.3336 %, drop/VSS 1.322 % (at most 3)
    PASS  electrical   slew/func/SS worst hold19917/Y 0.2741 ns (at most 0.32); capacitance worst 15.92 fF at FF
    PASS  size         1.4045e+05 cells (at most 1.5e+05), buffers and ties aside
    PASS  coverage     lines 98.861 %, branches 96.748 % (at least 90)
    PASS  mutants      26 of 30 caught, 18 of 20 in control logic
    PASS  drc          ran 258 rules; 0 wires or cells differ between the GDS and the database
    PASS  goals        bench_row_cycles 3748 (at most 3880), die_area_um2 57482 (at most 59000)
    PASS  power        74 mW on the workload at TT

ECO database (``srif_eco``, run 21b)::

    PASS  slack        setup/func/SS 0.009579 ns, gen_cells[3].u_cell.operand_a[2]$_DFF_P_/QN to gen_cells[3].u_cell.product_low[30]$_DFF_P_/D
                       hold/func/FF 0.01075 ns, gen_cells[2].u_cell.wq_data[55]$_DFFE_PP_/QN to gen_cells[2].u_cell.u_bank.u_macro/wd_in[55]
    PASS  electrical   capacitance/func/FF 0 pins over; worst u_backsub._12770_/Y 22.35 fF (at most 23.04)
    PASS  clocks       slew/func/TT 55.716 ps (at most 60); port_skew/func/SS/clk_core 13.4 ps (at most 55.6)
    PASS  ir           drop/VDD 1.3996 %, drop/VSS 1.3401 % (at most 3)
    PASS  frozen       pins, pin_order, outline: 0 changes
    PASS  macros       11 of 11 items passed
    PASS  mutants      26 of 30 caught, 18 of 20 in control logic
    PASS  drc          ran 258 rules; 103,731 markers in the 15 rules that stock blocks break too
    PASS  power        75.91 mW on the workload at TT

Results
-------

Sign-off's figures for the ECO database, setup at SS and hold at FF, at the raised
capacitance. Run 20b is the slack check alone on the same database as run 21's. The
original database's figures are run 20's, unchanged (setup +48.5 ps, hold +12.9 ps).

=============================  ==============  ==============  ==============
ECO figure                     run 20b         run 21          run 21b
=============================  ==============  ==============  ==============
verdict                        slack only      FAIL            PASS
                                               (electrical)
setup                          +12.4 ps        pass, not kept  +9.6 ps
hold                           +12.8 ps        pass, not kept  +10.8 ps
worst capacitance, FF          not run         23.17 fF        22.35 fF
clock pin slew, TT             not run         not reached     55.7 ps
IR drop VDD, VSS               not run         pass, not kept  1.40%, 1.34%
power, workload, TT            not run         pass, not kept  75.9 mW
placed cells                   not run         not kept        180,501
=============================  ==============  ==============  ==============

Run 21's ECO run had passed its slack, IR drop and power checks before it was stopped,
but a stopped run writes no report, so their figures are not in the table.

The pictures ``routed.png`` and ``eco_routed.png`` are run 21's original and run 21b's
ECO database. ``signoff.csv`` holds run 21's figures for ``srif`` and run 21b's for
``srif_eco``.

What was not run
----------------

Run 21's ECO sign-off was stopped after its electrical failure, before its gate-level,
DRC and mutant checks, and run 21b ran all of them on the repaired database. The whole
sequence was not one ``make signoff`` command: the ECO sign-off ran again from the same
build after the fix, with the original database untouched. DRC ran on 120 of 600
windows, as in every earlier run.
