Chachalaca-SRIF integration
===========================

Chachalaca-SRIF is delivered to the camera SoC as one hard block, ``srif``, of
293.7 x 195.8 um on ASAP7. It holds its eight SRAM macros, three clock domains and its
own power grid, routes its signals on M2 to M7 and takes its supplies on M9. This note
gives what chip integration needs beyond the ports and registers of the Chachalaca-SRIF
interface note.

Two databases are built from one checkout: the original routed block and the same block
after the kit's late release, taken as an ECO (section Kit-release ECO). Figures come
from the views of run 16's final database (``final.odb``) unless marked otherwise. Run
19's layout is run 16's flow with the clock leaf repair of the routed balance stage
(161,871 cells against 161,863). Release 1.0 (commit 8384e66, run 19) holds both databases, each with SIGNOFF
PASS, and the run record Release 1.0 lists the sha256 of every view. Its one open item is
the accuracy of the increments after an IMU block fold (README, section What is closed
and what is open).

Views
-----

``make views`` builds the hand-off set into ``build/views/`` from the flow's final
database, DEF and GDS.

=====================  ============================================================
file                   content
=====================  ============================================================
``srif.gds``           the layout, as merged by the flow
``srif.lef``           abstract: outline, signal pins, M9 supply pins, obstructions
``srif.v``             netlist, without taps and fillers
``srif.spef``          parasitics of the routed block
``srif_ss.lib``        timing model, functional mode, SS (0.63 V, 100 C)
``srif_tt.lib``        timing model, functional mode, TT (0.70 V, 25 C)
``srif_ff.lib``        timing model, functional mode, FF (0.77 V, 0 C)
``srif_shift_ss.lib``  timing model, scan shift mode, SS
``srif_shift_ff.lib``  timing model, scan shift mode, FF
``srif_func.sdc``      the block's functional constraints as applied at SS
``srif_shift.sdc``     the block's shift constraints as applied at SS
``srif.pins``          pin order, one line a pin (section Pins)
=====================  ============================================================

``make check-views`` holds both sets to their routed DEF: the abstract's size and every
pin shape, and the same signal pins with the same directions in the five timing models,
the netlist and the pin order, with the layer of each pin. ``make release`` lists the
sha256 of every file above for both databases in ``build/release/SHA256SUMS``.

Each timing model is written in a layout session of its own, with only that corner's
libraries loaded. With the slow libraries loaded beside the fast ones, the fast model
would take the slow clock-to-output delays and hide hold misses at the SoC level. In run
10 the functional models give 432 ps at SS and 254 ps at FF from clk_core to
``meas_tready`` at the smallest clock slew and load of their tables.

Every session extracts the routed wires with the platform's extraction rules and reads
them back before the constraints. The kit has one set of rules, so the same parasitics
serve every corner. The clock tree is marked as built before the constraints are read, so
the port budgets count from each clock's mean arrival at the block's registers, and the
clocks are propagated.

The constraints that the models are made from are the block's own, less the
``set_driving_cell`` commands. A driving cell would be counted into every input arc of
the model, and the SoC already times its own drivers. The filtered copy is made at build
time, and ``srif_func.sdc`` and ``srif_shift.sdc`` are written from it, with every port
delay expanded and its reference register named.

Points to note when the models are used:

- The model writer leaves out exceptions given with ``-through`` or ``-to``. The
  functional models therefore still carry clock-to-output arcs on ``scan_out``, which
  carries no functional data. Set a false path to ``srif/scan_out*`` in functional mode.
- The reset pins carry the block's 1,000 ps bound on the reset paths as a setup arc
  against their domain clocks, and no hold arc (section Resets).
- The abstract leaves the keep-out open on M1 to M4 (section Keep-out).

Pins
----

Pins are placed by interface, one interface to an edge where it fits. ``srif.pins``
lists them. Its first line is a comment that names the columns, and every other line
holds a pin's name, its edge (``N``, ``E``, ``S`` or ``W``), its layer and the position
of its centre along the edge in um. The position is counted from the die's west edge for
north and south pins and from its south edge for east and west pins. Lines are sorted by
edge in the order N, E, S, W and then by position. The supply pins are left out, since
they are straps over the whole block. ``scripts/pin_order.py`` writes the file from the
final DEF and fails on any signal pin that does not lie on exactly one die edge.

=====  ==================================================  ======  =====  ===============
edge   ports                                               layers  pins   along edge (um)
=====  ==================================================  ======  =====  ===============
N      ``scan_en``, ``scan_mode``, ``scan_in``,            M5      90     130.4 - 215.8
       ``scan_out``
E      ``inc_*``                                           M4      67     50.5 - 82.1
S      ``clk_core``                                        M5      1      64.7
S      ``meas_*``                                          M5      147    139.4 - 195.5
W      ``clk_cfg``, ``clk_imu``, ``rst_*``                 M4, M6  5      87.1 - 88.0
W      ``imu_*``                                           M4, M6  162    88.3 - 126.9
W      ``cfg_*``                                           M4, M6  114    127.2 - 154.3
=====  ==================================================  ======  =====  ===============

The positions are those of runs 10 to 12, which share the floorplan. On the west edge the pins alternate between M4 and
M6, 0.24 um apart.

Clocks
------

========  ======  ===============  ============================================
clock     edge    frequency        source
========  ======  ===============  ============================================
clk_core  south   900 MHz          SoC clock
clk_cfg   west    450 MHz          SoC divider, clk_core divided by 2
clk_imu   west    200 MHz          sensor hub, asynchronous to both others
========  ======  ===============  ============================================

clk_cfg and clk_core cross inside the block as synchronous clocks. A toggle flop on
clk_cfg, sampled in clk_core, marks each clk_cfg cycle, and the configuration strobes are
qualified by it, so the two clocks must keep their phase.

Alignment of clk_cfg
~~~~~~~~~~~~~~~~~~~~

Every rising edge of clk_cfg must arrive at the ``clk_cfg`` pin within +-20 ps of the
rising edge of clk_core that it was divided from, as seen at the ``clk_core`` pin. The
window holds at every corner and includes the SoC's own variation on both clock paths.
The block's functional constraints carry it as a source latency of -20 ps early and
+20 ps late on clk_cfg (``constraints/func.sdc``, group CLOCKS), and the block is timed
against that window.

The block matches its own trees. The clk_cfg tree is delayed at its root by a chain of
buffers until its mean insertion delay equals that of the clk_core tree at SS
(``flow/cts.tcl``). The SoC must therefore balance the two pins to each other and not
to the block's registers. A clock tree tool that takes the models' clock tree paths as
sink delays would move clk_cfg by the difference between the two trees, so that
difference must be taken out for this pair. The insertion delays themselves are in the
models (``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin), for the
SoC's timing of its own paths to and from the block.

Mean clock arrival at the block's registers in run 16, from the pin, midway between
early and late, as the view sessions measure it (constraints without driving cells):

======  =============  ============  ============  =======================
corner  clk_core (ps)  clk_cfg (ps)  clk_imu (ps)  clk_cfg - clk_core (ps)
======  =============  ============  ============  =======================
SS      322.6          328.5         342.9         +5.9
TT      244.7          241.6         252.6         -3.1
FF      200.6          190.2         199.7         -10.4
======  =============  ============  ============  =======================

The chains are balanced on estimated wires after the tree and trimmed by whole buffers
on the routed, extracted wires before the routed repair (``flow/route_balance.tcl``),
with the constraints' port driver (BUFx4) on every clock pin. With that driver the
routed gap is -6.4 ps at SS and -15.2 ps at FF (``make report-clocks``). Without the
driver the clk_core pin, which drives the largest root buffer, gains more than clk_cfg,
which gives the figures above. The block's crossings
are timed with either figure and the +-20 ps window together, and meet setup and hold
in both the flow's sessions and the view sessions.

clk_imu
~~~~~~~

clk_imu has no phase relation to the other clocks. IMU samples cross inside the block
through a four-entry FIFO with Gray-coded pointers, and the ``imu_*`` ports are
synchronous to clk_imu at the pins. At the SoC level clk_imu belongs in an asynchronous
clock group with clk_core and clk_cfg.

Resets
------

``rst_core_n``, ``rst_cfg_n`` and ``rst_imu_n`` are active low and may be asserted and
released asynchronously to every clock. Each domain that uses a reset takes it through a
reset synchronizer of its own (two asynchronously cleared flops, then two plain flops),
so the SoC needs no synchronizer. The release takes effect only on that domain's clock
edges, so the clock must run. What each reset clears, and when the ports see it, is
given in the Chachalaca-SRIF interface note, section Resets of one domain.

The block's constraints bound the paths from the reset pins to their synchronizers at
1,000 ps and give them no hold check. The SoC can time its reset drivers against that
bound or set them false.

Keep-out
--------

The north-east corner of the block, a quarter of the width by a third of the height, is
reserved for the SoC's process and thermal monitor. From run 14 on it spans x 220.24 to
293.65 um and y 130.41 to 195.75 um (73.4 x 65.3 um, its south edge on a row boundary).
The block puts no cell, macro or rail there and routes nothing below M5. Its M5 to M9
supply straps and some of its signal wires above M4 cross it.

The abstract shows M1 to M4 open over the corner, because the block's own routing
blockages there are removed before it is written. Its outline is still the full
rectangle, so the SoC's floorplan must allow the monitor to overlap the block's outline
in that corner.

Power
-----

VDD and VSS are M9 pins, 23 straps each, 1.6 um wide at a 12.5 um pitch for each rail
and 1.07 to 194.68 um high. The M8 mesh below them has the same width and pitch. The
block has no supply ring and no other supply pins.

The SoC's bumps stand over the block at a 50 um pitch for each rail, staggered, so every
fourth M9 strap of a rail lies under a bump. Each bump must land on the strap beneath it
through a pad of 16 um, because the block's 3% budget for IR drop on each rail assumes
feed points over that length (Chachalaca-SRIF plan, section Floorplan, Power grid and IR
drop).

Sign-off puts the block at 74.6 mW at TT with the workload's activity, and its static
drop from those feed points at 1.00% on VDD and 1.41% on VSS (run 16). The SoC's own drop adds to these. No decap cells are placed.

Scan and test modes
-------------------

The block has full scan in 44 chains, each within one clock domain. The kit's scan flop
has only an inverted output, so a chain inverts from flop to flop.

=======  ========  =============  =======================================
chains   clock     flops a chain  ports
=======  ========  =============  =======================================
0 to 40  clk_core  581 to 582     ``scan_in[40:0]``, ``scan_out[40:0]``
41, 42   clk_imu   328 to 329     ``scan_in[42:41]``, ``scan_out[42:41]``
43       clk_cfg   155            ``scan_in[43]``, ``scan_out[43]``
=======  ========  =============  =======================================

The chain lengths are those of run 12.

===========  =========  =======  ====================================================
mode         scan_mode  scan_en  use
===========  =========  =======  ====================================================
functional   0          0        normal operation, ``scan_in`` held low
shift        1          1        all three clock pins driven from one 100 MHz source
===========  =========  =======  ====================================================

``scan_mode`` holds the synchronized resets released and opens every clock gate.
In functional mode the SoC must hold ``scan_en``, ``scan_mode`` and ``scan_in`` low, and
``scan_out`` carries no functional data. In shift mode every port has a budget of
2,500 ps in a 10 ns cycle against the mean arrival of clk_core, and the shift models and
``srif_shift.sdc`` give the timing. No capture-mode constraints exist yet, so at-speed
capture is not covered by the views.

Timing status
-------------

Worst slack at the block's registers in the sessions that wrote the run 16 views:

======  =====================  ====================  ==================
corner  functional setup (ps)  functional hold (ps)  shift hold (ps)
======  =====================  ====================  ==================
SS      +32.5                  +19.8                 +19.8
TT      +210.7                 +14.9                 not run
FF      +264.6                 +9.0                  +8.5
======  =====================  ====================  ==================

In run 10 shift hold failed by 224.2 ps at SS. The clk_imu tree is now delayed at its
root to clk_core's insertion delay, since one tester clock drives both in shift, and
the flow repairs hold on the shift constraints after the tree and after routing.

Kit-release ECO
---------------

The kit's late release bans the xp33 and xp5 drives of every cell and every SLVT flop,
and raises the wire capacitance of M2 to M5 by 12%. ``make eco`` takes it as an ECO on
the routed block (Kit release ECO note), and ``make views-eco`` writes the same set of
views as above into ``build/views_eco/``, extracted with the raised capacitance.

What the ECO changes, in run 17:

- 54,021 cells take an allowed drive of the same function, and 12,894 instances of
  families that exist only at xp5 become two allowed cells each.
- The repair resizes 18,004 cells and adds 13,763, and two clock buffers delay the clock
  of 13 registers of the boundary's normalizer, so the block holds 188,732 standard
  cells and 16.5% of them are SLVT.
- Wires of the changed nets are routed again, and fillers are placed anew.

What stays: the outline, every pin with its layer and place (``srif.pins`` is the same
file), the eight macros with their places and orientations, the power grid, the clock
roots and the keep-out. The sign-off configuration of the ECO holds these to the
original layout.

The ECO's database meets setup (+10.0 ps at SS) and hold (+13.0 ps at FF) with the
raised capacitance in the flow's timing; neither database is signed off yet. The SoC
should take the original views for floorplanning and pin planning, which the ECO keeps,
and the ECO's views once the SoC moves to the kit's release, because only they use
allowed cells and the raised capacitance.
