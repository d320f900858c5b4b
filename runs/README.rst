Runs
====

One line for each run of the flow on the top level. Timing is at SS with 5% OCV,
uncertainty and ideal clocks. Overflow is that of a global route taken on the placed
design, in tracks, where one was run. Area is the design area of
``report_design_area`` (cells and macros), and cells are the placed cells without
taps. The record of a run that decided something is in the file named in the last
column.

==========  ===============  ========  =========  =======  ========  =====  ==========  =======  =======================
run         stage reached    WNS (ps)  TNS (ps)   hold     overflow  DRC    area (um2)  cells    record
==========  ===============  ========  =========  =======  ========  =====  ==========  =======  =======================
1           detailed         -239.7    -819.9     -28.9    n/a       n/a    21,587      84,555   ``first_placement.rst``
            placement
2           detailed         -254.2    -1,667.9   -26.6    0         n/a    31,354      154,990  ``full_rtl_placement.rst``
            placement
3           detailed         -240.4    -3,320.0   -27.5    n/a       n/a    29,733      147,056  ``synthesis_margin.rst``
            placement
4           detailed         -236.7    -1,238.0   -28.7    n/a       n/a    29,793      147,886  ``synthesis_margin.rst``
            placement
5           detailed         -254.0    -742.7     -28.5    n/a       n/a    29,842      147,627
            placement
6           detailed         -61.3     -712.7     -29.3    n/a       n/a    29,881      148,395  ``clock_estimate.rst``
            placement
7           detailed         +2.9      0          -28.7    n/a       n/a    29,876      147,205  ``clock_estimate.rst``
            placement
8           detailed         +10.7     0          -28.6    n/a       n/a    29,976      148,285
            placement
9           detailed         -47.1     -146.7     -29.1    n/a       n/a    29,998      148,334  ``scan_chains.rst``
            placement
10          GDS              +21.5     0          +10.1    0         0      30,772      157,181  ``first_route.rst``
11          GDS, whole       +11.3     0          +13.0    0         2,726  31,218      163,694  ``first_signoff.rst``
            sign-off
12          GDS, whole       +36.3     0          +13.6    0         0      31,157      163,045  ``first_signoff.rst``
            sign-off
13          GDS, slack and   +35.7     0          +12.8    0         n/a    31,182      163,159  ``first_signoff.rst``
            electrical
14          GDS              +32.5     0          +12.6    0         n/a    31,066      161,863
15          GDS              +32.5     0          +12.6    0         n/a    31,066      161,863  ``clock_balance.rst``
16          GDS, whole       +40.4     0          +12.4    0         0      31,066      161,863  ``release_signoff.rst``
            sign-off
17          ECO, GDS         +10.0     0          +13.0    0         n/a    36,909      188,732  ``eco_release.rst``
18          GDS and ECO,     +40.4     0          +12.4    0         n/a    31,066      161,871  ``release_signoff.rst``
            sign-off cut
19          GDS and ECO,     +40.4     0          +12.4    0         0      31,066      161,871  ``release_1_0.rst``
            whole sign-off
20          GDS and ECO,     +48.5     0          +12.9    0         0      31,595      n/a      ``block_fold_signoff.rst``
            whole sign-off
21          GDS and ECO,     +48.5     0          +12.9    0         0      31,595      166,135  ``whole_signoff.rst``
            whole sign-off
21b         ECO, sign-off    +9.6      0          +10.8    n/a       0      36,477      180,501  ``whole_signoff.rst``
22          GDS and ECO,     +48.5     0          +12.9    0         0      31,595      166,135  ``release_1_1.rst``
            release
22, ECO     ECO, release     +9.6      0          +10.8    n/a       0      36,477      180,501  ``release_1_1.rst``
23          GDS              +8.8      0          +12.4    n/a       n/a    n/a         146,643  ``area_recovery.rst``
24          GDS              +29.7     0          +12.6    0         0      28,031      132,228  ``area_recovery.rst``
25          GDS              +25.7     0          +13.1    0         0      27,409      126,488  ``area_recovery.rst``
26          GDS              +39.6     0          +12.5    0         0      27,362      125,601  ``area_recovery.rst``
27          GDS and ECO,     +39.6     0          +12.5    0         0      27,362      125,601  ``area_recovery.rst``
            whole sign-off
28          GDS and ECO,     +39.6     0          +12.5    0         n/a    27,360      125,556  ``area_recovery.rst``
            clock check
29          GDS and ECO,     +40.0     0          +12.2    0         0      27,414      126,029  ``row_fold_fixes.rst``
            whole sign-off
29, ECO     ECO, whole       n/a       n/a        n/a      n/a       0      n/a         n/a      ``row_fold_fixes.rst``
            sign-off
30, ECO     ECO with a       +5.4      0          +12.1    n/a       0      31,032      137,315  ``row_fold_fixes.rst``
            split leaf,
            three checks
31          GDS and ECO,     +26.4     0          +13.4    0         0      27,382      126,105  ``row_fold_fixes.rst``
            whole sign-off
31, ECO     ECO, whole       +13.9     0          +13.1    n/a       0      32,130      150,369  ``row_fold_fixes.rst``
            sign-off
32          GDS and ECO,     +34.9     0          +13.0    0         0      27,853      131,077  ``row_in_flight_grid.rst``
            whole sign-off
32, ECO     ECO, whole       +5.0      0          +12.1    n/a       0      31,653      142,960  ``row_in_flight_grid.rst``
            sign-off
33          GDS and ECO,     +9.8      0          +13.4    0         0      28,434      135,238  ``factor_row_grid.rst``
            whole sign-off
33, ECO     ECO, whole       +5.1      0          +12.2    n/a       0      32,334      146,944  ``factor_row_grid.rst``
            sign-off
==========  ===============  ========  =========  =======  ========  =====  ==========  =======  =======================

DRC is not counted before routing. Up to run 5 the worst setup path is an AXI4-Lite
ready output driven from the core reset (see ``first_placement.rst``). The runs differ
as follows:

- Run 1 took the RTL of 05:16, with back-substitution and the boundary cell still stubs,
  at the first outline (610 rows).
- Run 2 took the first complete RTL (05:30) and set the present outline (732 rows).
- Runs 3 and 4 took the RTL of 05:44 without and with the 5% synthesis margin. The worst
  clk_core endpoint went from -106.2 to -52.1 ps.
- Run 5 took the RTL of 05:47 with the margin. The worst clk_core endpoint was -19.5 ps.
- Runs 6 and 7 took the RTL of 06:30, whose ready outputs come from clk_cfg flops, with
  the clock tree in and out of the synthesis estimate.
- Run 8 took the RTL of 07:01 with both settings. Equivalence of its stitched netlist
  to the RTL was proved, and the early sign-off run passed on it.
- Run 10 took the RTL of run 9 to GDS with the clock tree, routing and a hold
  repair on the routed design.
- Run 11 took the RTL of commit 25d796f (the frozen RTL) to GDS with clk_imu balanced
  to clk_core, hold repaired on the shift constraints after the tree and after routing,
  and the extracted wires read back for each corner. Its timing is the final stage's,
  at SS and FF on the routed extraction, and the whole sign-off run is recorded in
  ``first_signoff.rst``.
- Run 12 took the same RTL with M7 power straps and the M8/M9 mesh at 12.5 um for each
  rail, after run 11 missed the IR drop limit. Its picture is ``routed.png``.
- Run 13 took the same RTL and grid with a slew repair in both shift stages, after run
  12's one electrical miss; only sign-off's slack and electrical checks were run on it.
- Run 14 took the RTL of commit 533364f (the GRAVITY registers removed) at the outline
  derived again from its synthesis (717 rows of 5,398 sites, 53.0% at the floorplan).
- Run 15 took the same RTL with the routed root balance stage. On this layout the
  stage found clk_cfg at -6.5 ps (SS) and -15.2 ps (FF) from clk_core and changed no
  buffer, so its figures are run 14's.
- Run 16 is ``make signoff`` as one command from a clean clone of 69b9994 with an empty
  build folder, the same layout as run 15 (eight threads repeat it exactly). Its timing
  is sign-off's (setup at SS, hold at FF). Its one failure, clock pin slew at typical,
  is repaired by the balance stage from commit 5e583b6 on.
- Run 17 is the kit-release ECO, with its useful-skew step, on run 16's routed database
  after the clock leaf repair (commit 468905b), timed with the raised capacitance, one
  corner a session (setup and its TNS at SS, hold at FF).
- Run 18 is ``make signoff`` from a clean clone of 468905b (clock leaf repair, ECO with
  useful skew). Both sign-off runs were stopped by the machine running out of memory;
  the 18 checks of the original that ran passed, with its slack figures in the table.
- Run 19 is ``make signoff`` from a clean clone of 8384e66, release 1.0, with ``make
  release`` on the same build. Both databases gave SIGNOFF PASS, in make signoff and
  with ``--release``. The ECO's figures are +16.6 ps setup at SS and +12.9 ps hold at FF
  with the raised capacitance, on 188,732 cells.
- Run 20 took the RTL with the block fold with row pivoting, from a clean clone of
  59c9fdf, rebuilt from the clock tree on after the clock fixes of 4f2b931 and 2b59bc1.
  The original database gave SIGNOFF PASS. The ECO database failed setup by 34.9 ps,
  and that run was stopped after 24 checks. Its placed cells were not counted; the area
  column is ``report_design_area`` at the final stage.
- Run 20b rebuilt run 20's ECO stages with the setup repair of 4b6bd86 and ran only the
  sign-off command's slack check on the ECO database: +12.4 ps setup, +12.8 ps hold.
- Run 21 is ``make signoff`` from a clean clone of 5e11b5f, with both sign-off runs side
  by side (``SIGNOFF_SIDE_BY_SIDE=1``). The original database, the same as run 20's, gave
  SIGNOFF PASS with every own check passing. The ECO run failed capacitance at FF by
  0.13 fF and was stopped.
- Run 21b rebuilt the ECO stages of run 21's build with the capacitance margin of
  0d2f699 and ran the ECO sign-off again: SIGNOFF PASS, +9.6 ps setup at SS and +10.8
  ps hold at FF with the raised capacitance.
- Run 22 is release 1.1: ``make signoff`` from a clean clone of 1bd5fce placed beside
  the locked limits, with both sign-off runs side by side, then ``make release`` on the
  same build. Both databases gave SIGNOFF PASS with the lock judged and every own check
  passing. Its layouts are those of runs 21 and 21b, file for file apart from the GDS
  time stamps.
- Runs 23 to 27 are the area recovery of release 1.2 (``area_recovery.rst``). Run 23 took
  the gated rotation cells and the first boundary attempt at an outline of 683 x 5,142,
  run 24 added the scan stitch by leaf after the clock tree, run 25 took the final RTL at
  the outline derived from it (675 x 5,082), and run 26 kept the port buffers from the
  repairs. Their timing is the flow's final report. Run 23's build was not kept, so its
  overflow, DRC and area are not known.
- Run 27 is ``make signoff`` with ``--record`` from a clean clone of 4689a1f placed beside
  the locked limits, both sign-off runs side by side. Its layout is run 26's, and its
  timing in the table is the flow's. Both sign-off runs failed the clock pin slew at
  typical on one pin, and the ECO run does not count as clean (``area_recovery.rst``).
- Run 28 took run 27's design with the clock pin slew aim of 70 ps at SS in the routed
  balance stage and the ECO's final stage (commit 19ae3ac), in a work build. Only the
  sign-off command's clock check was run on it, and it passed for both databases.
- Run 29 is ``make signoff`` with ``--record`` from a clean clone of 8b8d009 placed beside
  the locked limits, with the x exponent of the row fold that may fall and the frame
  flags of zero rows (``row_fold_fixes.rst``). Its ECO stage log was overwritten when run
  30 redid that stage on the same build, so the table has no ECO timing for it. Its ECO
  sign-off read +16.3 ps of setup at SS and +12.0 ps of hold on the raised rules, and
  failed the clock pin slew at typical on two ingest registers.
- Run 30 redid the ECO from its final stage on run 29's build at commit b64b1fd, with a
  split clock leaf, and ran the ECO's own checks and the sign-off command's clock, slack
  and electrical checks on it, which passed. Its whole ECO sign-off was stopped for run 31.
- Run 31 is ``make signoff`` with ``--record`` and ``SIGNOFF_JOBS=6`` from a clean clone of
  e75b90e placed beside the locked limits, with the headroom of the row in flight and the
  split clock leaf in the ECO. Both databases gave SIGNOFF OPEN, with only the mutant bar
  open.
- Run 32 is ``make signoff`` with ``--record`` and ``SIGNOFF_JOBS=5`` from a clean clone of
  1590ab8 placed beside the locked limits, with the row in flight shifted onto its own
  grid at every rotation (``row_in_flight_grid.rst``). Both databases gave SIGNOFF OPEN,
  with only the mutant bar open.
- Run 33 is ``make signoff`` with ``--record`` and ``SIGNOFF_JOBS=5`` from a clean clone of
  67ba159 placed beside the locked limits, with the factor row shifted onto its own grid
  as well (``factor_row_grid.rst``). Both databases gave SIGNOFF OPEN, with only the
  mutant bar open. Its sign-off figures are in ``runs/signoff.csv``.
- Run 10's routed figures (+21.5 and +10.1 ps) were timed without the extracted wires,
  which the repair stage never read back. The one-corner view sessions of run 10 read
  setup +15.4 ps and hold +8.2 ps at FF.
- Run 9 took the same RTL with 44 scan chains in place of 20 (``scan_chains.rst``). Its
  picture is ``placed.png``.

The cell counts of the trial synthesis by unit, and why NUM_CELLS stays 4, are in
``trial_synthesis.rst``.

RTL freeze
----------

The RTL is frozen at commit 25d796f (2026-12-22), the RTL of run 11. From then on an RTL
change needs a reason from a sign-off report, the review table or a failing test, and
the reason goes into its commit message and into the record of the run that takes it.
Testbench, constraints and flow scripts may still change.

After the freeze, commit 533364f took the GRAVITY registers out of the configuration
slave and the preintegration port, because no unit read them and every register must
serve the function. Run 14 is the first run with that RTL.

Release 1.2 changes the RTL of the boundary and rotation cells for the size targets of the
plan (section Size). The function, the interfaces and the locked testbench stay those of
release 1.1, and run 23 is the first run with the new RTL.

After release 1.0, commit abf5acd changed the boundary cell and the rotation cells to the
block fold with row pivoting, because the increment accuracy check failed on the three
bench cases that fold an IMU block (imu_block 0.75 against a bound of 0.018). The record
is ``accuracy.rst``, section Fix in the RTL. Run 20 took it through the whole sign-off
(``block_fold_signoff.rst``).
