Release 1.0
===========

Release 1.0 is commit 8384e66. Run 19 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` as one command from a clean clone of that commit, with the
build folder empty. It rebuilt both databases from the RTL (the original and the
kit-release ECO), both sets of hand-off views and every own check, and then ran the
sign-off command on both configurations in turn at three jobs. ``make release`` then
ran on the same build: the sha256 of every hand-off file and ``signoff run --release`` on
both configurations. The release runs went side by side with make signoff's, on a
machine given 64 GB of swap for it, because the command holds up to 18 GB a run.

Verdicts
--------

::

    make signoff
      SIGNOFF PASS srif: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS srif_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      own checks exit 0, sign-off exit 0, ECO sign-off exit 0
    make release
      SIGNOFF PASS srif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS srif_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      release sign-off exit 0, ECO release sign-off exit 0

The release runs also passed the record check against the figures that make signoff had
just written. Every own check passed with its bad case: floorplan and scan targets
(53.0%, 44 chains of at most 580 flops), SLVT share 1.87% (the bad layout at 30.00% is
refused), scan shift through 44 chains (24,563 scan flops), the four-state reset run
(power-up and each reset alone, 0 failures; the bad run fails with 945), the clock report
(clk_cfg -6.4 ps at SS and -15.2 ps at FF from clk_core), the increment accuracy with its
listed misses, the kit derivation against four damaged kits, no banned master in the
ECO's DEF and netlist, the macros as in the start, and the ECO netlist's scan shift.

The view check (``make check-views``, added in bd17529 after the release commit) was run
on run 19's build: both sets of views hold the DEF's outline and 588 pin shapes, and the
same 586 signal pins in five Liberty files, the netlist and the pin order. Its bad inputs
were refused.

Report lines
------------

Original database (``srif``)::

    PASS  slack        setup/func/SS 0.040405 ns, u_backsub.a4_shifted[1]$_DFF_P_/QN to u_backsub.a5_term[79]$_DFF_P_/D
                       hold/func/FF  0.012404 ns, u_boundary.hh_diag_in[0]$_SDFFE_PP0P_/QN to u_boundary.mac_op_a[14]$_SDFFE_PP0P_/SI
                       output_setup/func/SS 0.16035 ns, u_backsub.out_rd$_SDFFE_PP0P_/QN to inc_tdata[55]
    PASS  clocks       slew/func/TT 51.763 ps (at most 60), gen_cells[0].u_cell.rword[59]$_DFFE_PP_/CLK; 0 of 24613 pins over
    PASS  ir           drop/VDD 1.0026 % (at most 3); drop/VSS 1.4056 % (at most 3)
    PASS  electrical   slew/func/SS worst rebuffer8914/Y 0.2706 ns (at most 0.32)
    PASS  lvs          0 shorts; 0 of 588 ports lack their label
    PASS  drc          ran 258 rules on 120 of the die's 600 windows
    PASS  coverage     lines 98.964 %, branches 96.49 % (at least 90)
    PASS  mutants      26 of 30 caught, 18 of 20 in control logic
    PASS  goals        bench_row_cycles 3748 (at most 3880), die_area_um2 57482 (at most 59000)
    PASS  power        74.64 mW on the workload at TT

ECO database (``srif_eco``, raised capacitance at every corner)::

    PASS  slack        setup/func/SS 0.016599 ns, u_boundary.s2_seed[2]$_DFF_P_/QN to u_boundary.w1_sq_part0[30]$_DFF_P_/D
                       hold/func/FF  0.012883 ns, u_backsub.a4_shifted[1]$_DFF_P_/QN to u_backsub.a4_shifted[6]$_DFF_P_/SI
    PASS  frozen       3 of 3 items passed (pins, pin order, outline as in the signed-off final.def)
    PASS  clocks       slew/func/TT 53.356 ps (at most 60)
    PASS  ir           drop/VDD 1.0517 %; drop/VSS 1.421 % (at most 3)
    PASS  electrical   slew/func/SS worst u_boundary._73540_/A1 0.2955 ns (at most 0.32)
    PASS  power        77.22 mW on the workload at TT

Before and after
----------------

=======================  ==================  ==================  ==================
figure                   run 16              run 19, original    run 19, ECO
=======================  ==================  ==================  ==================
verdict                  FAIL (clocks)       PASS                PASS
setup, func, SS          +40.4 ps            +40.4 ps            +16.6 ps
hold, FF                 +12.4 ps            +12.4 ps            +12.9 ps
clock pin slew, TT       65.3 ps (fail)      51.8 ps             53.4 ps
IR drop VDD, VSS         1.00%, 1.41%        1.00%, 1.41%        1.05%, 1.42%
power, workload, TT      74.6 mW             74.6 mW             77.2 mW
placed cells             161,863             161,871             188,732
=======================  ==================  ==================  ==================

The clock leaf repair of the routed balance stage brought the slew from 65.3 to 51.8 ps,
with setup and hold as before. The routed pictures are ``routed.png`` (original) and
``eco_routed.png`` (ECO), both from run 19.

Hand-off files
--------------

``build/release/SHA256SUMS`` of run 19, for the files that ``make views`` and ``make
views-eco`` built from commit 8384e66. The GDS, netlist and SPEF are not in the
repository. Both databases share one pin order file.

::

    9952f75e50f9698831484c2eb9403d7fefd6a5b9c5d0fedf551532007454756b  views/srif.gds
    6227de6aae7c8645ec00913999b247345f36a4ba0d2c04499547dc81101a1d48  views/srif.lef
    dbb8928be39664cf7f63aa982e7ab5edd744fb84fc2e7e1e739ab60fbb533aea  views/srif.v
    aec30a26668a5637e3f15fa87ae69b794c968bc0478765e71bf702831f033944  views/srif.spef
    24baa8d8c9b0035173934c18885f3eddecbb206d9555ea00211e985fc3ecbc5b  views/srif.pins
    e0f8fe137d74b636e4a70a0a271191379e195918447bc6ec2cc3d1ad36954740  views/srif_func.sdc
    8531c47043bde7f87d706679cc1799df667f2301ba028153c3b55e450b63d093  views/srif_shift.sdc
    658078f1a8be67f1aebb7c52b21ec136724f2e319ff76ab890e317cec4fbe45b  views/srif_ss.lib
    b2d71b2fd636403c2cbbd0319c114094b7f932e3b0211dd2942b460d4a5480a2  views/srif_ff.lib
    fca16b56a2de902b0bfb9a572daff801f599ae607ce989b0bcde9240775127ef  views/srif_tt.lib
    1a2c6df16196d4697aed67cbae1d4ec177d92219e4600cbd92c6ce025b3305ec  views/srif_shift_ss.lib
    1a6b8389f73164dcfa478534101742d93f1171e9b89b3faf218a4776688aed1c  views/srif_shift_ff.lib
    3775d73d8e527da5de7bc82605631bbc676eb7bf5b544e9ac218d462d7844034  views_eco/srif.gds
    1ad452683ae0eaa55d7ee0f60dee43293bee3a3c2d80e6729aff492c4b757651  views_eco/srif.lef
    166c9fbe5d449305f71ec1f35707b450de708c32a918637c63c574f9106d4c4a  views_eco/srif.v
    5a2e0823187b1b9f2db2ea5e6c7bec994abf1721da92a92e483126b8f11beb8a  views_eco/srif.spef
    24baa8d8c9b0035173934c18885f3eddecbb206d9555ea00211e985fc3ecbc5b  views_eco/srif.pins
    70bfc7f3dedb819669a17e728db8361a1fb4e72f0c3be7703febce36ad248d89  views_eco/srif_func.sdc
    34a9cfe268beb976dd67c1a86a1fbef04433b9cbe62f5b17a9bea807fc35e64f  views_eco/srif_shift.sdc
    dc56419be299a3a3c3c6301412bce33ae4d367532eaec01bec76fb96eaa688ec  views_eco/srif_ss.lib
    36a85fb18b532bc33eb145f4d480a04a515ed900388c4300869a7e35df3cae16  views_eco/srif_ff.lib
    dd8aaea631c13fbcdbfc2efe3615b5f62178b5f0a468643f0f85bffc1d5dfcb6  views_eco/srif_tt.lib
    e2fac3c06a4bfb62c713953baf0a516cb600594d722e9a06c795fe3567e3fbf3  views_eco/srif_shift_ss.lib
    a2738aa2edc6319c01105a7414e6ccc7f06b162fab564d4054e90621aaaa33b2  views_eco/srif_shift_ff.lib

The GDS carries the time it was written in its library header, so a rebuild gives other
bytes there. Whether the other files repeat byte for byte at eight threads was not tried.

Open at the release
-------------------

- IMU block accuracy (``imu_block_accuracy`` in signoff/pending). The RTL folds the IMU
  block at one block exponent, and the increments of the three cases with an IMU block
  miss the accuracy bound by 34 to 52 times. Sign-off does not judge this bound, so both
  verdicts pass with it open, and ``--release`` did not count the project's own row as an
  open item. The fix that keeps the Householder updates (row pivoting, a row exponent per
  block row, a measuring pass, and a G with its own exponent) passes every case in the
  model and has had its design review (note Block fold with row pivoting). It is not in
  the RTL of this release.
- The marginalize case's accuracy reference is undecided.
- DRC ran on 120 of 600 windows, as the command draws them. Markers in the 15 rules that
  stock blocks break too are not judged (102,409 in the original, 106,482 in the ECO).
- Paths and power that touch the SRAM macros rest on typical-only views and are
  estimates.
- Antennas are not checked, because the kit has no antenna rules.
- No capture-mode constraints or views exist.
- The design places 161,871 cells against the plan's first estimate of about 50,000.
