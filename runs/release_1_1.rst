Release 1.1
===========

Release 1.1 is commit 1bd5fce. It holds the IMU block fold with row pivoting, the bench
whose runs fit the sign-off command's time, the frame figures and the judged
marginalization accuracy (run record Bench time, frame throughput and marginalization
accuracy). Release 1.0 (commit 8384e66) is superseded, because its block fold missed the
increment accuracy bound.

Run 22 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_SIDE_BY_SIDE=1`` from a
clean clone of 1bd5fce, placed beside the locked limits so that the lock check is judged,
with its build folder empty, on a machine with 32 GB of swap. It builds the RTL to GDS,
the kit-release ECO and both sets of views, runs every own check with its bad input, and
then the sign-off command on both databases at once, at three jobs each. ``make release
THREADS=8 SIGNOFF_SIDE_BY_SIDE=1`` followed on the same build.

Verdicts
--------

::

    run 22, make signoff at 1bd5fce, started 07:07, ended 09:24 (UTC, 2026-12-24)
      own checks exit 0, sign-off exit 0, ECO sign-off exit 0
      SIGNOFF PASS srif: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS srif_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      PASS  lock         2 of 2 items passed, 0 s
      PASS  bench        17 of 17 items passed, 1524 s
      PASS  gatesim      24 of 24 items passed, 5287 s       (ECO: 5813 s)
      PASS  mutants      2 of 2 items passed, 7222 s         (ECO: 7285 s)
      PASS  drc          3 of 3 items passed, 6731 s         (ECO: 6840 s)
              note: the deck ran on 120 of the die's 600 windows; --seed draws others
      PASS  goals        3 of 3 items passed, 0 s
              frame_cycles 5.6916e+06 (at most 5.85e+06)
      N/A   record       18 figures were written to runs/signoff.csv, not compared

The lock check was judged in both runs, because the clone stood beside the locked limits,
and passed (2 of 2 and 1 of 1 items). The record check is not applicable in a run with
``--record``, which wrote ``signoff.csv``. The release runs compare against it.

Every own check passed with its bad case: floorplan and scan targets (53.6% utilization,
44 chains of at most 601 flops), SLVT share (2.30% of 166,135 cells, and 3.20% of the
ECO's 180,501), scan shift through every chain of both databases, the four-state reset
run, the clock report (clk_cfg +0.7 ps at SS and -0.3 ps at FF from clk_core's mean), the
increment accuracy, both sets of views against their pins (588 pins, 5 Liberty files),
the kit derivation and the ECO's banned cells and macros (none among 638,627 instances,
8 of 8 macros in place).

Release bars
------------

``make release THREADS=8 SIGNOFF_SIDE_BY_SIDE=1`` ran on the same build from 09:24 to
11:36 and passed both configurations with ``--release``, with nothing open::

    PASS  lock         2 of 2 items passed, 0 s          (ECO: 1 of 1)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s        (ECO: 20 of 20)
    SIGNOFF PASS srif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srif_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release sign-off exit 0, ECO release sign-off exit 0

The record check compared every recorded figure with ``signoff.csv`` as the ``--record``
run had written it, and each lay within 2%.

Both databases are those of runs 21 and 21b. Every hand-off file but the GDS has the
sha256 of run 21's (original) and run 21b's (ECO) build, and the GDS files differ only in
the time stamps of their headers, so every figure of the sign-off reports came out as in
those runs.

Figures
-------

=================================  ====================  ====================
figure                             srif                  srif_eco
=================================  ====================  ====================
setup, worst, SS                   +48.5 ps              +9.6 ps
hold, worst, FF                    +12.9 ps              +10.8 ps
clock pin slew, TT                 55.1 ps               55.7 ps
worst capacitance, FF              15.92 of 23.04 fF     22.35 of 23.04 fF
static IR drop VDD, VSS            1.33%, 1.32%          1.40%, 1.34%
power, workload, TT                74.0 mW               75.9 mW
placed standard cells              166,135               180,501
die area                           57,482 um2            57,482 um2
coverage, lines and branches       98.8%, 96.6%          98.8%, 96.6%
mutants caught                     26 of 30, 18 of 20    26 of 30, 18 of 20
RTL bench time                     12.3 s                15.7 s
longest final-netlist run          191.1 s (zero_pivot)  190.8 s (zero_pivot)
=================================  ====================  ====================

The RTL bench times were taken with both sign-off runs and their other checks running,
and stay under the 40 s of the command. Each run's gate-level time on both final
netlists is in the run record Bench time, frame throughput and marginalization accuracy.

ECO before and after
--------------------

``make eco-timing`` on run 22's build, one mode and corner a layout session, in ps. WNS
is the worst setup slack and hold the worst hold slack.

===========================================  =====  ======  ======  =====  =====
layout and extraction rules                  mode   corner  WNS     TNS    hold
===========================================  =====  ======  ======  =====  =====
(a) signed-off layout, kit rules             func   SS      +33.6   0      +32.5
                                             func   FF      +248.9  0      +13.1
                                             shift  SS      +974.4  0      +32.5
                                             shift  FF      +987.6  0      +13.1
(b) signed-off layout, raised rules          func   SS      +24.1   0      +31.7
                                             func   FF      +246.0  0      +13.2
                                             shift  SS      +973.8  0      +31.7
                                             shift  FF      +987.3  0      +13.2
(c) ECO layout, final, raised rules          func   SS      +5.0    0      +33.9
                                             func   FF      +221.2  0      +11.4
                                             shift  SS      +973.9  0      +33.9
                                             shift  FF      +987.4  0      +11.4
===========================================  =====  ======  ======  =====  =====

The raised capacitance alone costs 9.5 ps at SS, and the swaps and remaps another 19.1
ps after the repair. These are the layout tool's own sessions. The sign-off command's
figures for the same databases are in the table above.

=================================  =========
change                             instances
=================================  =========
drive swaps                        55,278
remapped instances                 13,675
cells added by the remaps          13,675
cells changed by the repair        3,245
cells added by the repair          417
cells changed for skew             23
cells added for skew               176
cells removed                      0
standard cells after the ECO       180,501
SLVT share after the ECO           3.20%
=================================  =========

The repair took two rounds, from -26.7 ps at SS on its own extraction to +1.9 ps. Run
17's table, on release 1.0's RTL, is in ``eco_release.rst``.

Frame
-----

=============  ============  =========
figure         run           cycles
=============  ============  =========
row_cycles     workload      3,748
block_cycles   imu_block     62,148
move_cycles    marginalize   420
solve_cycles   workload      7,072
frame_cycles   formula       5,691,640
=============  ============  =========

frame_cycles is 158,360 cycles inside its limit of 5,850,000 (6.5 ms at 900 MHz).
``make frame`` at 1bd5fce streamed one frame of 1,500 dense rows after five keyframes,
with the move, the IMU block between slots 3 and 4 and the solve, in 5,688,766 cycles
(6.320 ms). The figures come from the same commit, and the sign-off command took the
four bench figures and the formula from run 22's bench.

Hand-off files
--------------

``build/release/SHA256SUMS`` of run 22, written by ``make release`` from the files that
``make views`` and ``make views-eco`` built. The pin order is the same file as release
1.0's in both databases. The GDS files carry the time they were written, so theirs change
with every build::

    faec7f12105eb3f517faea7912d38915e8f44b817530103bdcb792a1856c77fa  views/srif.gds
    f602815d8314dedb15f57ad24c1028aef01d7bce6f24157de23b960475099a2b  views/srif.lef
    16843679b6b933528a674022214802f7b662d83d46074f22feea9ce58dbd5520  views/srif.v
    7162d56dd0ff7fd2f4376aea4094e2bc8a2cb6c590aa36178262c7220873d36c  views/srif.spef
    24baa8d8c9b0035173934c18885f3eddecbb206d9555ea00211e985fc3ecbc5b  views/srif.pins
    2be3ca2466dda904802524412bda36cd22c021335af602fd48e366ace1e6dbc5  views/srif_func.sdc
    5c3c360dc36f5ea256160706e9e1200ddace370d56e713ed011c81e98318e366  views/srif_shift.sdc
    0480f57fb78ef7164ad9aab8296e76e59c5f1dac901a1f8441da4899279c09d4  views/srif_ss.lib
    2eb9dddd6ed5d2f4690065c4bd90685dd6396f710b816d8098a3b05d5284caa4  views/srif_ff.lib
    5b693e6176f9caff60cf8053cf7c561c1ab391d22aada69d8b56c02a13f6d918  views/srif_tt.lib
    cd11ac4c083ce851198bcd66a696d18d5b79f2c0d40a55663bdefa095befb5a4  views/srif_shift_ss.lib
    bff5e3997d7390e3af78527a4128cc08d264647fe192ea129c5b2f99411f62d1  views/srif_shift_ff.lib
    381822ccce2d8e1acc9aa03d4da18c3c5333b324e90d2c6f7241c7cec28438da  views_eco/srif.gds
    a4c1a90666abdc93c4534a768e9ef9f83f1d80929776e83a51323d1f3f63e785  views_eco/srif.lef
    ffba738ba4a677542ac5588d58c622e30a00cb73c173a73d83dff33e7828d861  views_eco/srif.v
    e8b3fc6b438743304a6b122b5a87cfb2e5687f72cf72f0cab2cdecf70becb1ba  views_eco/srif.spef
    24baa8d8c9b0035173934c18885f3eddecbb206d9555ea00211e985fc3ecbc5b  views_eco/srif.pins
    a18cfd90dc8b0c102e9c066bb3713aa1213d9f26aaab80632f8f9eb4bb842b98  views_eco/srif_func.sdc
    5fecff4b735cd99be11a57be6b9103159b644c8b44b1875c6cd454dadc7826ba  views_eco/srif_shift.sdc
    4ed3332336b53b2237e4d996990b632b66ddfa214e4d242839d8caa62cc233cd  views_eco/srif_ss.lib
    92415b532a8c05f827245344356c66914f8f8722bed149d46d6eb06539173a7c  views_eco/srif_ff.lib
    28015f1ba12f27f4b22bfc53d913acbceb517c31cef4c497d0eb411c311331fa  views_eco/srif_tt.lib
    9b9a5c9e36fcac19a9da8a64bc321e3940253d9ee4dab33434f08a75f2de8de1  views_eco/srif_shift_ss.lib
    9f6058be28d40246a90d87b22a59d3be89352d8ac18f4e37d92fc53ae98d6d31  views_eco/srif_shift_ff.lib

Open items
----------

Nothing is on the sign-off's pending list. These items stay open, and neither sign-off
judges them:

- DRC ran on 120 of the die's 600 windows in each sign-off run. 101,962 markers in 15
  rules that stock blocks break too are not judged.
- The RTL-to-netlist check is not a full proof: 1,656 of 77,330 compare points in the
  original and 1,679 in the ECO rest on 20,000 random cycles.
- The SRAM macros have typical-only timing and power models, so every path and power
  figure that touches a macro is an estimate.
- There are no capture-mode constraints or views.
- The block has 166,135 placed cells against the plan's estimate of about 50,000.
- The bench leaves out the open IMU interval's wrap from slot 5 to slot 0 at the top
  level, and six mutants survive (Chachalaca-SRIF verification, sections What the cases
  leave out and Mutant check).
- The ECO's layout is 5.0 ps inside the clock at SS in the layout tool's own sessions and
  9.6 ps in sign-off. The clk_cfg tree arrives +20.1 ps after clk_core's at SS in the
  view sessions, which have no port driver (Chachalaca-SRIF integration, section Changes
  from release 1.0).
