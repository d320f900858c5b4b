Clock roots balanced on routed wires
====================================

The clk_cfg tree (165 registers) and the clk_imu tree (677 registers) are far
smaller than clk_core's, so the tree stage delays each of their roots by a
chain of BUFx4 cells beside the clock port until the mean register arrival
matches clk_core's at SS. clk_cfg crosses with clk_core as a related clock,
and in shift one tester clock drives all three ports, so the clock report
holds clk_cfg's mean register arrival within 20 ps of clk_core's and
clk_imu's within 40 ps.

Cause
-----

The chains are balanced on placement estimates, with clock wires taken as M5.
The last buffer of the clk_cfg chain drives about 50 um of wire up to
clkbuf_0_clk_cfg, and routed and extracted that net is slower than its
estimate. On run 13 the clk_cfg registers came out late at both corners:

::

    clk_cfg mean register arrival +22.3 ps from clk_core's
    MISS clk_cfg mean register arrival +22.3 ps from clk_core's, over 20.0

The FF clock report in run 13's build was left from an earlier final stage,
because make stopped after the SS miss. Read again on run 13's final
database, FF gives +13.7 ps (not +12.0 ps).

Fix
---

A new stage, ``flow/route_balance.tcl``, runs between detailed routing and
the routed repair:

- It extracts the routed design and reads the SPEF for each corner.
- For clk_cfg and clk_imu it takes the mean register arrival against
  clk_core's at SS and FF (``mean_clock_arrival`` from the constraints, the
  figure the clock report uses) and the delay that the first chain buffer
  adds at each corner.
- It chooses the whole number of chain buffers to remove or add that leaves
  the worse of the two corners nearest to clk_core. A change must gain at
  least 1 ps.
- Buffers come off or go in at the port end, where the chain sits in one
  cluster, so the long net to the tree's root is not touched. The changed
  nets are routed again by an incremental global route and the detailed
  router, after which the design is extracted and measured again. It stops
  when no change gains, after three rounds at most.

The stage writes ``route_balance.odb`` and ``route_balance.spef``. The routed
repair now reads both, instead of extracting the detailed route again. Hold
and setup are then repaired on the balanced clocks by the later stages as
before.

One chain stage takes 25.4 ps at SS and 14.5 ps at FF on the extracted
wires, close to the ratio of clk_core's own insertion delay (354 and 204 ps).
Removing one buffer from clk_cfg therefore centres it at both corners. The
stage log on run 13's database:

::

    root offsets on the extracted wires, before
      clk_cfg  slow  mean arrival  +22.2 ps from clk_core's, first stage  25.4 ps
      clk_cfg  fast  mean arrival  +13.6 ps from clk_core's, first stage  14.5 ps
      clk_imu  slow  mean arrival  +10.1 ps from clk_core's, first stage  25.6 ps
      clk_imu  fast  mean arrival   +8.1 ps from clk_core's, first stage  14.6 ps
    round 1: clk_cfg loses clk_cfg_balance12613
    ...
    clock    corner before_ps  after_ps buffers
    clk_cfg  slow      +22.2      -2.1  12->11
    clk_cfg  fast      +13.6      -0.5  12->11
    clk_imu  slow      +10.1     +10.1  11->11
    clk_imu  fast       +8.1      +8.1  11->11

clk_imu keeps its eleven buffers. One fewer would put it at -15.5 ps at SS,
further from clk_core than it is now. The ECO route left no router markers.

Results
-------

Run 13's routed database was taken through the new stage, the routed repair,
the shift repair, the final stage and the clock report at each corner. The
clock report passes at both corners.

=====================================  ==========  ==========  ==========  ==========
figure (ps)                            run 13 SS   balanced    run 13 FF   balanced
                                                   SS                      FF
=====================================  ==========  ==========  ==========  ==========
clk_core mean register arrival         354.3       354.3       204.4       204.4
clk_cfg mean, from clk_core's          +22.3       -2.0        +13.7       -0.4
clk_imu mean, from clk_core's          +10.4       +10.4       +8.2        +8.2
clk_cfg skew                           1.7         1.7         1.8         1.8
clk_core skew, registers and macros    45.9        45.9        26.0        26.0
=====================================  ==========  ==========  ==========  ==========

Timing was taken one corner a session on the final database and its SPEF.
The worst slack does not move, since none of the worst paths crosses into or
out of clk_cfg.

=====================================  ==========  ==========  ==========  ==========
slack (ps)                             run 13 SS   balanced    run 13 FF   balanced
                                                   SS                      FF
=====================================  ==========  ==========  ==========  ==========
func setup                             +35.7       +35.7       +290.7      +290.7
func hold                              +34.9       +34.9       +12.8       +12.8
shift setup                            +736.1      +736.1      +865.1      +865.1
shift hold                             +34.9       +34.9       +12.8       +12.8
func hold, clk_cfg to clk_core         +137.4      +114.4      +56.5       +43.2
func setup, clk_core to clk_cfg        +395.2      +373.6      +712.2      +699.4
shift hold, clk_cfg to clk_core        +97.3       +75.1       +46.3       +33.0
=====================================  ==========  ==========  ==========  ==========

The final stage, with both corners loaded, reports setup +35.7 ps, hold
+12.8 ps and no TNS, as on run 13. The routed repair added 3,203 hold
buffers (run 13: 3,203) and the shift repair 2,715 (run 13: 2,779). The final
wiring check found no faults and the final router check no markers. The
design area is 31,178 um2 (run 13: 31,182 um2).

The insertion branch of the stage was run once on the same database with one
clk_imu buffer forced in. The added stage gave +34.7 ps at SS and +22.4 ps at
FF, and the next round took it out again and returned to the figures above.

Not checked
-----------

- No sign-off run was made on the balanced layout, neither whole nor
  ``--only slack,electrical``, so sign-off's own clock and timing figures are
  not known for it.
- The GDS merge, the views, the scan shift simulation, the SLVT share and
  equivalence were not run again. The netlist change is one clock buffer
  fewer, and the repairs added their usual hold buffers.
- The stages were run by hand with the same command that make uses. The
  make rule for the new stage is not in the Makefile yet.
- The balance was taken from run 13's routed database, not from a new
  synthesis of the present RTL. A new run goes through the stage as part of
  the flow, and its chain lengths may differ.
- clk_imu sits at +10.4 ps (SS) and +8.2 ps (FF). A finer trim than a whole
  BUFx4 stage, such as a different cell at the head of the chain, was not
  tried, since its 40 ps bound leaves ample room.

On the layout of run 15 (the outline derived again, commit 97f9d78) the stage found
clk_cfg at -6.5 ps at SS and -15.2 ps at FF from clk_core, and clk_imu at +7.6 and
-5.8 ps, and left both chains as they were, since no whole buffer brought the worse
corner closer.

Clock pin slew
--------------

The whole sign-off run of run 16 failed its clock check at typical:

::

    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 65.349 ps (at most 60), u_preint.word_addr_q[6]$_SDFFE_PP0P_/CLK; 6 of 24613 pins over

The leaf buffer clkbuf_leaf_72_u_preint__01266_ (BUFx4) drives 28.7 fF at the new
outline, and its sinks see 97.7 ps at SS on the extracted wires against the tree's aim
of 70 ps on estimated ones. The same stage now also takes every clock buffer whose
register clock pins see more than 80 ps at SS (about 53 ps at typical) to the next
larger clock buffer, with an incremental reroute of its nets, for up to three rounds.
On run 16's detailed route it resized two leaves (BUFx4 to BUFx6f, BUFx6f to BUFx8);
the worst register clock pin came to 73.6 ps at SS and 52.5 ps at typical, and the
final stage's setup (+32.5 ps) and hold (+12.6 ps) did not move.
