Whole sign-off from a clean checkout
====================================

Run 16 is the first ``make signoff`` run as one command from a clean clone of commit
69b9994, with the build folder empty, at eight threads and with ``--record``. It takes
the RTL without the GRAVITY registers, the outline derived again at 53% (717 rows of
5,398 sites), the routed root balance and the rebuild by content. The flow, the views and
the own checks took 10 minutes; the sign-off command took about two hours at three
jobs, most of it in the mutant check.

Verdict
-------

::

    SIGNOFF FAIL srif (not signed off): 27 passed; failed: clocks; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    own checks exit 0, sign-off exit 1

Every own check passed with its bad case: the floorplan and scan targets (53.0% of the
core less the keep-out, 44 chains of at most 580 flops), the SLVT share (1.87%), scan
shift through every chain, the four-state reset run, the clock report (clk_cfg -6.4 ps
at SS and -15.2 ps at FF from clk_core) and the accuracy check with its listed misses.

Report lines
------------

::

    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 65.349 ps (at most 60), u_preint.word_addr_q[6]$_SDFFE_PP0P_/CLK; 6 of 24613 pins over
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.040405 ns, u_backsub.a4_shifted[1]$_DFF_P_/QN to u_backsub.a5_term[79]$_DFF_P_/D
            hold/func/FF  0.012404 ns, u_boundary.hh_diag_in[0]$_SDFFE_PP0P_/QN to u_boundary.mac_op_a[14]$_SDFFE_PP0P_/SI
            output_setup/func/SS 0.15928 ns, u_backsub.out_rd$_SDFFE_PP0P_/QN to inc_tdata[55]
    PASS  ir           drop/VDD 1.0026 % (at most 3); drop/VSS 1.4056 % (at most 3)
    PASS  electrical   slew/func/SS worst rebuffer8914/Y 0.2706 ns (at most 0.32)
    PASS  drc          ran 258 rules on 120 of the die's 600 windows
    PASS  lvs          0 shorts, 0 of 169510 nets open
    PASS  gatesim      24 of 24 (synthesized and final netlists, every bench run)
    PASS  mutants      26 of 30 caught, 18 of 20 in control logic
    PASS  goals        bench_row_cycles 3748 (at most 3880), die_area_um2 57482 (at most 59000)
    PASS  power        74.64 mW on the workload at TT

Diagnosis and fix
-----------------

The one failure is the slew at six register clock pins at typical, behind a BUFx4 leaf
of the preintegration tree that drives 28.7 fF at the new outline (97.7 ps at SS). The
tree aims at 70 ps on estimated wires. The routed balance stage now upsizes every clock
buffer whose sinks see more than 80 ps at SS on the extracted wires (record Clock roots
balanced on routed wires, section Clock pin slew); on run 16's route that gave 73.6 ps at
SS and 52.5 ps at typical with setup and hold unchanged.

======================  ==================  ==================
figure                  run 12              run 16
======================  ==================  ==================
die                     299.70 x 199.80 um  293.65 x 195.75 um
utilization, floorplan  51.1%               53.0%
setup, func, SS         +46.2 ps            +40.4 ps
hold, FF                +13.3 ps            +12.4 ps
IR drop VDD, VSS        1.08%, 1.32%        1.00%, 1.41%
power, workload, TT     74.7 mW             74.6 mW
placed cells            163,045             161,863
clock pin slew, TT      within 60 ps        65.3 ps (fail)
======================  ==================  ==================

Not run or not judged: antenna (the kit has no rules), levels, faults and rebuilt (none
listed), frozen (the original design freezes nothing). DRC covers 120 of 600 windows, and
its 102,407 markers in the 15 rules that stock blocks break too are not judged. Paths
and power that touch the SRAM macros rest on their typical-only views and are estimates.
The routed picture (``routed.png``) is run 16's.

Run 18
------

Run 18 is ``make signoff`` as one command from a clean clone of 468905b, with the clock
leaf repair and the ECO's useful-skew step, and both sign-off runs side by side at two
jobs each. The flow, the ECO, both sets of views and every own check passed (own checks
exit 0): the clock report at -6.4 ps (SS) and -15.2 ps (FF), SLVT 1.87%, scan shift
through 44 chains, the reset run, the accuracy check with its listed misses, no banned
master in the ECO's DEF and netlist, the macros unchanged, and the ECO netlist's scan
shift. Both views hold the same pin file.

The machine ran out of memory twice, and the kernel stopped the sign-off command: the
ECO's run after its grid check (with a CI run beside it), and the original's after 110
minutes, with 18 checks passed and none failed (lock, design, size, structure,
crossings, lvs, equiv, placement, grid, power, rtl, coverage, electrical, parasitics,
slack, corners, bench, macros). Its clocks, gatesim, ir, routing, drc, mutants, goals,
sdc, constrained, exceptions and record checks did not run, so run 18 gives no verdict
for the original database, and make signoff now runs the two sign-offs in turn.

The clock pin slew that failed run 16 was measured on run 18's final database with the
typical libraries and its own extraction, outside the sign-off command: the worst
register clock pin is 52.5 ps (gen_cells[0].u_cell.rword[59]), under the 60 ps bar. The
sign-off command has not judged it.

The ECO's sign-off was started again by hand on the same clone and build at four jobs
(``signoff run signoff/srif_eco.toml --record``).
