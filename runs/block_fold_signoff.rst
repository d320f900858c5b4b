Sign-off of the block fold with row pivoting
============================================

Run 20 takes the RTL with the block fold with row pivoting (commit abf5acd and the
documents after it) through the whole flow, both databases and every own check, and then
runs the sign-off command on the original and on the ECO database. It was started from a
clean clone of 59c9fdf with the build folder empty. The clock report then refused the
routed tree twice, and the flow was rebuilt from the clock tree on, by content, after
each of the two fixes below, ending at commit 2b59bc1. The two sign-off runs went side by
side, at three jobs each, on a machine with 32 GB of swap, rather than one after the
other as ``make signoff`` runs them.

Clock tree
----------

The new RTL brings 24 clock gates into the rotation cells. The first routed tree gave
clk_core 153.7 ps of skew at SS against the clock report's 60 ps. The ingest staging
memory had been hung on a net that drove three buffers and a clock gate, because a clock
gate is sequential and counted as a register leaf, and it was clocked 100 ps before the
registers. With gates left out (4f2b931) the skew was 60.1 ps, the memories now being the
latest sinks (351 to 375 ps against a register mean of 332). Each memory then took the
leaf within 20 um of the nearest whose driver switches earliest on placement estimates
(2b59bc1).

::

    clk_core   registers 24653   min 315.1   mean 332.0   max 375.1   skew 60.1   (4f2b931)
    clk_core   registers 24653   min 311.1   mean 321.7   max 353.9   skew 42.8   (2b59bc1)

Verdicts
--------

::

    make signoff steps, sign-off command on the original
      SIGNOFF PASS srif: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      own checks exit 0, sign-off exit 0
    sign-off command on the ECO database (stopped after 24 checks)
      FAIL  slack  41 of 42 items passed
        fail setup/func/SS: -0.03492 ns, u_boundary.mac_op_b[2]$_DFF_P_/QN to
        u_boundary.mac_part0[32]$_DFF_P_/D; 11 of 51915 endpoints miss, by 0.2936 ns in all

Every own check passed with its bad case: floorplan and scan targets (53.6%, 44 chains of
at most 601 flops against the new limit of 620), SLVT share, scan shift through every
chain of both databases, the four-state reset run, the clock report (42.8 ps at SS), the
increment accuracy with no IMU block miss, the kit derivation, the ECO's banned cells and
macros, and the view check. The 23 other checks of the ECO run passed before it was
stopped, frozen pins and outline among them. Its mutant, DRC and gate-level runs were not
made.

Report lines
------------

Original database (``srif``)::

    PASS  slack        setup/func/SS 0.048546 ns, u_boundary.b2_align_x[1]$_DFF_P_/QN to u_boundary.c_total[34]$_DFF_P_/D
                       hold/func/FF 0.012855 ns
    PASS  clocks       slew/func/TT 55.107 ps (at most 60); port skew clk_core 12.4 ps at SS
    PASS  ir           drop/VDD 1.3336 %, drop/VSS 1.322 % (at most 3)
    PASS  electrical   slew/func/SS worst hold19917/Y 0.2741 ns (at most 0.32)
    PASS  size         synth_cells 141,825 (at most 150,000)
    PASS  coverage     lines 98.861 %, branches 96.748 % (at least 90)
    PASS  mutants      26 of 30 caught, 18 of 20 in control logic
    PASS  drc          3 of 3; 120 of 600 windows; 101,962 markers in the 15 rules that stock blocks break too
    PASS  goals        bench_row_cycles 3748 (at most 3880), die_area_um2 57482 (at most 59000)
    PASS  power        74.0 mW on the workload at TT

Before and after
----------------

=======================  ==================  ==================
figure                   run 19              run 20
=======================  ==================  ==================
verdict, original        PASS                PASS
verdict, ECO             PASS                FAIL (slack)
setup, func, SS          +40.4 ps            +48.5 ps
hold, FF                 +12.4 ps            +12.9 ps
ECO setup, SS            +16.6 ps            -34.9 ps
clock pin slew, TT       51.8 ps             55.1 ps
IR drop VDD, VSS         1.00%, 1.41%        1.33%, 1.32%
power, workload, TT      74.6 mW             74.0 mW
synthesized cells        140,200             141,825
cell area                21,038 um2          21,567 um2
IMU block accuracy       miss (0.75)         pass (9.7e-5)
=======================  ==================  ==================

The routed picture ``routed.png`` is run 20's original database. ``eco_routed.png`` is
still run 19's. ``signoff.csv`` holds run 20's figures for ``srif`` and run 19's for
``srif_eco``, because the ECO run was stopped before it wrote them.

ECO setup
---------

The flow's own timing of the ECO database was -0.5 ps after the skew stage and -52.8 ps
after the shift stage, whose repair sized a back-substitution NAND2x1p5 down to NAND2x1
against the shift constraints. Commit 4b6bd86 repairs func setup once more in the final
ECO stage. On a rebuild of the same database the flow then gives +5.0 ps setup and +12.9
ps hold. Sign-off's worst ECO path on the database before the repair was a different one, the
first stage of the boundary's block fold multiplier, which the flow times at +11.3 ps on
the repaired database.

Run 20b rebuilt the ECO stages of run 20's build with 4b6bd86 and ran the sign-off
command's slack check alone on the ECO database::

    signoff run signoff/srif_eco.toml --only slack
    figures: period_ns=1.111 setup_slack_ns=0.012396 hold_slack_ns=0.012827
    FAIL  slack  42 of 43 items passed
      fail pending/*: nothing fails under the pending row srif_eco:slack: remove the row

Every timing item passed, at +12.4 ps setup and +12.8 ps hold with the raised
capacitance. The one failure is the pending row, which came out afterwards. The other
checks of the ECO configuration have not been run on this database, so the ECO of the
present RTL is still not signed off as a whole (``eco_whole_signoff`` in
``signoff/pending``).

Run 21 (``whole_signoff.rst``) ran the whole ECO sign-off on this database. It failed one
capacitance item, and after the fix of commit 0d2f699 the ECO signed off (run 21b).
