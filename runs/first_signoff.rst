First whole sign-off runs
=========================

Run 11 takes the RTL of commit 25d796f to GDS and through the whole sign-off command
(``signoff run signoff/srif.toml``, three jobs). Run 12 is the same RTL with a new power
grid for the IR drop that run 11 missed, and it is the recorded whole run
(``--record``, commit 266e95f). Run 13 adds a slew repair for the one pin that run 12
missed, and only its timing checks were run. The picture in ``routed.png`` is run 12.

Changes since run 10
--------------------

- The routed repair and the final stage time on the extracted wires. Extraction reaches
  timing only once the SPEF is written and read back, once for each corner, and run
  10's routed figures had been taken without it.
- clk_imu is delayed at its root to clk_core's insertion delay, as clk_cfg was. One
  tester clock drives all three clock pins in shift, and run 10's shift hold failed by
  224 ps where clk_imu data met clk_core flops.
- Two stages repair hold on the shift constraints, after the tree and on the routed
  wires. Scan inputs feed the first flop of each chain, which the functional
  constraints never time.
- The resets are timed in shift as in functional mode, asynchronous with a 1,000 ps
  bound.
- The RTL skips writes past the end of the boundary cell's coefficient and entry arrays
  explicitly (see below), and lane writes select their lane by a constant index.

Register check
--------------

Before the RTL change the register check failed on both the placed netlist and the
final netlist, so routing repair was not the cause::

    FAIL  rtl          5 of 6 items passed, 1155 s
            fail registers: 437 of 24569 registers' next states differ from the RTL:
            u_boundary.bc_data[20], u_boundary.bc_data[24], u_boundary.bc_data[47],
            u_boundary.hh_coef[0][0], u_boundary.hh_coef[0][10] and 432 more

The differing registers were hh_coef (16 x 24 bits less a few) and hh_entry[0..3]
(96 bits). Their writes take indices such as ``2 * hh_result_count + 1`` and
``5 * hh_word_seen + lane``, which pass the end of the array only in states that the
design never reaches. The language drops such a write, synthesis wrapped the index onto
the low entries, and the check compares from any matching state, so it saw the two
disagree. Whole-design equivalence from reset passed, as it must. With explicit range
conditions the check passes on run 11 (``PASS rtl``; the pending row had to go). 1,671
of 74,930 compare points, mostly in the pipelined multipliers, rest on 20,000 random
cycles.

The same change turned the mutant check from a tool fault into a result. Its reading of
the RTL printed the two lane writes as part-selects at negative offsets, which the
simulator wrapped. Written with a constant index, they read correctly, and the check now
draws and judges its 30 mutants.

Clock trees
-----------

From ``make report-clocks`` on run 11, midway between early and late arrival, with the
constraints' port driver:

======  ========  =======  =============  ==========  ======================
corner  clock     sinks    arrival (ps)   skew (ps)   mean - clk_core (ps)
======  ========  =======  =============  ==========  ======================
SS      clk_core  23,861   320.2 - 373.2  53.1
SS      clk_cfg   165      343.8 - 344.8  1.0         +12.7
SS      clk_imu   677      340.3 - 342.6  2.3         +9.8
FF      clk_core  23,861   190.4 - 232.8  42.4
FF      clk_cfg   165      199.5 - 200.4  0.9         -1.0
FF      clk_imu   677      198.0 - 201.2  3.2         -1.7
======  ========  =======  =============  ==========  ======================

The eight SRAM clock pins are on clk_core at 343 to 373 ps (SS), the late end of the
tree. The clk_cfg root chain is balanced on estimated wires and lands later once
routed: +19.5 ps at SS in run 12 and +22.3 ps in run 13, which misses the report's 20 ps
bound (``clock_report`` in ``signoff/pending``). The crossing itself is timed with that
gap and the SoC's +-20 ps window, and meets setup and hold at sign-off. A balance on
routed wires, or a target that allows for the routed chain, is the next step.

Timing
------

=================================  ==========  ==========  ==========  ==========
session (run 11)                   setup SS    hold SS     hold FF     shift hold
=================================  ==========  ==========  ==========  ==========
final stage, both corners          +11.3       n/a         +13.0       n/a
view sessions, one corner each     +11.3       +33.5       +13.0       +20.1 / +7.7
run 10 view sessions               +15.4       +19.5       +8.2        -224.2 / -144.5
=================================  ==========  ==========  ==========  ==========

Shift hold is given at SS / FF. Sign-off's own timing (slack, corners, parasitics,
clocks, electrical, sdc, constrained, exceptions) passed on run 11.

IR drop
-------

Sign-off's static drop with the planned pads as feed points missed on both rails::

    OPEN  ir           0 of 2 items passed, 2439 s
            fail drop/VDD: 5.1313 % (at most 3), 35.9 mV at clkbuf_leaf_321_clk_core (58.752, 116.91)
            fail drop/VSS: 5.0806 % (at most 3), 35.6 mV at clkbuf_7_15__f_clk_core (101.952, 21.6)

The block draws 74.8 mW at TT with the workload's activity (about 1.25 W/mm2). The
drop was spread over the whole core, 1.5 to 5.1%, and the worst instance stood right
under a VDD feed point, so the loss was in the stack below M9 rather than across the
mesh. M6 and M8 both run east-west, and pdngen joins them only where an M8 strap lies
over an M6 strap of its net. With a 25 um pitch on M8 and 5.4 um on M6, some M8 straps
met no M6 strap at all, and the current reached the cells through a few stacks. The
same joins used wide cuts (M7_M6widePWR1p152, 288 x 32 nm at 34 nm spacing), which are
also run 11's DRC misses::

    OPEN  drc          3 of 5 items passed, 5414 s
            fail rule/M7.W.2: 6 of 'Max. horizontal width of M7 : 640nm'
            fail rule/V6.S.1-2-3: 2720 of 'Min. spacing between V6 : 45nm'

Three grids were tried on run 11's RTL with sign-off's power and ir checks only, each
with the same feed points:

===============================================  ===========  ===========
grid                                             VDD drop     VSS drop
===============================================  ===========  ===========
run 11: no M7, M8/M9 at 25 um                    5.13%        5.08%
M7 0.544 um at 10.8 um                           1.72%        3.12%
M7 at 5.4 um                                     1.51%        2.77%
M7 at 10.8 um, M8/M9 at 12.5 um (run 12)         1.08%        1.32%
===============================================  ===========  ===========

The last costs no signal track beyond M7's tenth, since M8 and M9 carry only power, and
it was taken. The M7 straps join M6 to M8 through square cuts at the kit's spacing.
M8 cannot be drawn wider than 2 um (PDN-0107), so the mesh got more straps rather than
wider ones.

Run 12
------

The same RTL with the new grid, from a clean worktree of commit 266e95f, with
``--record``. The lock check read N/A there, because that worktree had no lock beside
it; it passes in the project's own checkout.

=================================  ==========  ==========  ==========  ==========
session (run 12)                   setup SS    hold SS     hold FF     shift hold
=================================  ==========  ==========  ==========  ==========
final stage, both corners          +36.3       n/a         +13.6       n/a
view sessions, one corner each     +36.3       +34.4       +13.6       +30.4 / +13.6
sign-off, worst of all corners     +46.2       +13.3 (worst of SS and FF)
=================================  ==========  ==========  ==========  ==========

The whole run ended::

    SIGNOFF FAIL srif (not signed off): 25 passed; failed: electrical; open: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=============  ========  ================================================================
check          result    key lines
=============  ========  ================================================================
bench          PASS      17 of 17; bench_row_cycles 3,748
gatesim        PASS      24 of 24 (run 11 had failed from seeds 2 and 3, see below)
rtl, equiv     PASS      1,595 of 74,930 compare points rest on 20,000 random cycles
slack          PASS      setup_slack_ns 0.046241, hold_slack_ns 0.013281
electrical     FAIL      one SI pin at 0.3283 ns slew against 0.32 (see run 13)
power, ir      PASS      74.7 mW at TT; drop 1.08% on VDD, 1.32% on VSS
drc            PASS      120 of 600 windows; 101,093 markers in 17 rules that stock
                         blocks break too
lvs            PASS      metal and vias traced to the cells' pins, no device deck
mutants        OPEN      22 of 30 in 'all' with the bench of 266e95f (see below)
record         N/A       14 figures written to ``runs/signoff.csv``
=============  ========  ================================================================

Run 11's gate-level runs had failed from random start states (seeds 2 and 3): the
netlist offered a stale increment beat in the first cycle after power-up, before the
reset had passed its synchronizer, and the bench counted it. The interface note allows
that lag, so the bench now ignores beats offered inside it (commit 5a8e1f4).

The mutant figure is that of the bench at commit 266e95f. Three runs were then
extended (commit 05c6872), and the check in CI on commit 94aea72 catches 26 of 30 in
'all' and 18 of 20 in 'control'. The survivors that remain, and why the ports do not
show them, are in the verification note.

Run 13
------

Run 12's one electrical miss was the SI pin of the first flop of chain 2::

    FAIL  electrical   11 of 13 items passed, 2726 s
            fail slew/func/SS: 1 pins over; worst u_cfg.param24[13][21]$_SDFFE_PP0P_/SI 0.3283 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_cfg.param24[13][21]$_SDFFE_PP0P_/SI 0.3283 ns (at most 0.32)

The pin is driven by the scan_in[2] port buffer from the north edge. scan_in is
constant under the functional constraints, so no functional repair ever looked at
these nets, and the shift stages repaired only hold. Both shift stages now run
repair_design on the shift constraints first; after the tree it found 22 slew misses
and inserted 56 buffers. Run 13 was built from commit a812d8b and checked with
``--only slack,electrical``::

    PASS  electrical   13 of 13 items passed, 1027 s
    PASS  slack        42 of 42 items passed, 1029 s
    figures: period_ns=1.111 setup_slack_ns=0.045017 hold_slack_ns=0.012761

Run 13 differs from run 12 by about 100 buffers. Its DRC, routing, IR and gate-level
checks were not run, so the whole run of record stays run 12.
