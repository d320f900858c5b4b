Chachalaca-SRIF integration
===========================

Chachalaca-SRIF is delivered to the camera SoC as one hard block, ``srif``, of
293.7 x 195.8 um on ASAP7. It holds its eight SRAM macros, three clock domains and its
own power grid, routes its signals on M2 to M7 and takes its supplies on M9. This note
gives what chip integration needs beyond the ports and registers of the Chachalaca-SRIF
interface note.

Two databases are built from one checkout: the original routed block and the same block
after the kit's late release, taken as an ECO (section Kit-release ECO). The SoC takes
both from release 1.1, commit 1bd5fce. Release 1.0 (commit 8384e66, run 19) is
superseded because its IMU block fold missed the increment accuracy bound of the
specification, by 34 to 52 times on the three bench cases that fold an IMU block. Release
1.1 folds the block with row pivoting in the boundary and rotation cells (Block fold with
row pivoting note). Its ports, pin order and outline are those of release 1.0, and its
timing models hold the same pins and arcs with other values (section Changes from
release 1.0).

Release 1.2 shrinks the block to 276.6 x 184.4 um with the same ports, pin order and
modes (section Changes in release 1.2). Its release run has not been made, so the SoC
keeps release 1.1 until it passes, and the figures of that section come from the views of
run 27, which run 28 changes only by the size of seven leaf clock buffers.

Figures come from run 22, release 1.1, and its views unless marked otherwise. Run 22 is
``make signoff`` from a clean clone of 1bd5fce with an empty build folder. Apart from the
time stamps in the GDS headers, its original views are the same files as those of run 21
and its ECO views the same as those of run 21b. Run 22 gave SIGNOFF PASS for both
databases, with the locked limits judged and every own check passing (run record
Release 1.1).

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
the netlist and the pin order, with the layer of each pin. Both sets of run 22 pass it.
``make release`` lists the sha256 of every file above for both databases in
``build/release/SHA256SUMS``.

Each timing model is written in a layout session of its own, with only that corner's
libraries loaded. With the slow libraries loaded beside the fast ones, the fast model
would take the slow clock-to-output delays and hide hold misses at the SoC level. Every
output has two clock-to-output arcs, and the early one is the group with an
``sdf_cond``. In run 22 the functional models give 706 ps at SS and 397 ps at FF from
clk_core to ``meas_tready`` on the late arc, and 464 ps and 267 ps on the early arc, at
the smallest clock slew and load of their tables.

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
N      ``scan_en``, ``scan_mode``, ``scan_in``,            M5      90     125.8 - 211.3
       ``scan_out``
E      ``inc_*``                                           M4      67     49.1 - 80.8
S      ``clk_core``                                        M5      1      64.7
S      ``meas_*``                                          M5      147    139.4 - 195.5
W      ``clk_cfg``, ``clk_imu``, ``rst_*``                 M4, M6  5      87.1 - 88.0
W      ``imu_*``                                           M4, M6  162    88.3 - 126.9
W      ``cfg_*``                                           M4, M6  114    127.2 - 154.3
=====  ==================================================  ======  =====  ===============

The positions are those of run 22, and release 1.0 has the same pin order file. The pins
stand 0.96 um apart on the north edge, 0.48 um on the east edge and 0.384 um on the
south edge. On the west edge they alternate between M4 and M6, 0.22 to 0.26 um apart.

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
SoC's timing of its own paths to and from the block. Section Changes from release 1.0
gives them for both releases.

Mean clock arrival at the block's registers in run 22, from the pin, midway between
early and late, as the view sessions measure it (constraints without driving cells):

======  =============  ============  ============  =======================
corner  clk_core (ps)  clk_cfg (ps)  clk_imu (ps)  clk_cfg - clk_core (ps)
======  =============  ============  ============  =======================
SS      296.0          316.1         310.9         +20.1
TT      220.7          233.2         229.8         +12.5
FF      178.1          184.5         182.0         +6.4
======  =============  ============  ============  =======================

The chains are balanced on estimated wires after the tree and trimmed by whole buffers
on the routed, extracted wires before the routed repair (``flow/route_balance.tcl``),
with the constraints' port driver (BUFx4) on every clock pin. With that driver the
routed gap in run 22 is +0.7 ps at SS and -0.3 ps at FF (``make report-clocks``).
Without the driver the clk_core pin, which drives the largest root buffer, gains more
than clk_cfg, which gives the figures above. The block's crossings are timed with either
figure and the +-20 ps window together, and meet setup and hold in both the flow's
sessions and the view sessions.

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
reserved for the SoC's process and thermal monitor. In run 22, as from run 14 on, it
spans x 220.24 to 293.65 um and y 130.41 to 195.75 um (73.4 x 65.3 um, its south edge on
a row boundary). The block puts no cell, macro or rail there and routes nothing below
M5. Its M5 to M9 supply straps and some of its signal wires above M4 cross it.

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

Sign-off of run 22 puts the block at 74.0 mW at TT with the workload's activity, and its
static drop from those feed points at 1.33% on VDD and 1.32% on VSS (75.9 mW, 1.40% and
1.34% for the ECO's database). The SoC's own drop adds to these. No decap cells are placed.

Scan and test modes
-------------------

The block has full scan in 44 chains, each within one clock domain. The kit's scan flop
has only an inverted output, so a chain inverts from flop to flop.

=======  ========  =============  =======================================
chains   clock     flops a chain  ports
=======  ========  =============  =======================================
0 to 40  clk_core  600 to 601     ``scan_in[40:0]``, ``scan_out[40:0]``
41, 42   clk_imu   328 to 329     ``scan_in[42:41]``, ``scan_out[42:41]``
43       clk_cfg   155            ``scan_in[43]``, ``scan_out[43]``
=======  ========  =============  =======================================

The chain lengths are those of run 22.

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

Worst slack at the block's registers in the sessions that wrote the run 22 views:

======  =====================  ====================  ==================
corner  functional setup (ps)  functional hold (ps)  shift hold (ps)
======  =====================  ====================  ==================
SS      +33.6                  +32.5                 +4.2
TT      +202.5                 +21.2                 not run
FF      +255.2                 +13.1                 +1.5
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

What the ECO changes, in run 22:

- 55,278 cells take an allowed drive of the same function, and 13,675 instances of
  families that exist only at xp5 become two allowed cells each.
- The repair resizes 3,245 cells and adds 417. The useful-skew step puts nine clock
  buffers ahead of 13 registers and adds 167 hold buffers, the shift stage adds 98 hold
  buffers and the final stage resizes one cell for setup. The block holds 180,501
  standard cells (166,135 in the original) and 3.2% of them are SLVT.
- Wires of the changed nets are routed again, and fillers are placed anew.

What stays: the outline, every pin with its layer and place (``srif.pins`` is the same
file), the eight macros with their places and orientations, the power grid, the clock
roots and the keep-out. The sign-off configuration of the ECO holds these to the
original layout.

In run 22 the ECO's database meets setup (+5.0 ps at SS) and hold (+11.4 ps at FF) with
the raised capacitance, both in the flow's timing and in the sessions that wrote its
views. In those sessions its shift hold is +5.8 ps at SS and +9.1 ps at FF. The SoC
should take the original views for floorplanning and pin planning, which the ECO keeps,
and the ECO's views once the SoC moves to the kit's release, because only they use
allowed cells and the raised capacitance.

Changes in release 1.2
----------------------

Release 1.2 recovers area in the boundary and rotation cells and shrinks the outline to
53% utilization (run record Area recovery for release 1.2). Its ports, registers, pin
order, pin edges and layers, clocks, constraints and modes are those of release 1.1. The
figures of this section compare release 1.1's views, rebuilt from 1bd5fce with ``make
views views-eco`` in an empty build folder, with the views of run 27. The release run will
give them again from its own views. Every rebuilt
release 1.1 file that was checked has the sha256 that the run record Release 1.1 lists.
``scripts/compare_views.py`` prints the tables.

The SoC must take these changes:

- The outline is 276.588 x 184.41 um (was 293.652 x 195.75 um), and the keep-out is the
  north-east 69.1 x 61.6 um of it.
- Pins keep their order, edge and layer. West and south pins stay where they were. Every
  north pin moves 12.768 um west and every east pin 3.792 um south, because those edges
  are placed from the die's corners.
- The timing models keep their pins, bus types, directions and arcs (1,039 arcs in the
  functional models and 1,127 in the shift models), and their values change (tables
  below).
- The clk_core scan chains hold 528 to 529 flops (600 to 601 in release 1.1), so a
  pattern takes 529 shift cycles.

=======  ====  ================  ================
edge     pins  release 1.1 (um)  release 1.2 (um)
=======  ====  ================  ================
north    90    125.8 - 211.3     113.1 - 198.5
east     67    49.1 - 80.8       45.3 - 77.0
south    148   64.7 - 195.5      64.7 - 195.5
west     281   87.1 - 154.3      87.1 - 154.3
=======  ====  ================  ================

The clock tree paths of the models, rising, at the smallest clock slew, in ps. The clock
trees are longer, because the gated register groups put a clock gate and its own buffers
under most leaves of the core's tree.

========  ======  ========  ========  ========  ========  ========
clock     corner  database  min 1.1   min 1.2   max 1.1   max 1.2
========  ======  ========  ========  ========  ========  ========
clk_core  SS      original  278.6     292.8     335.5     351.3
clk_cfg   SS      original  310.0     328.4     321.2     339.3
clk_imu   SS      original  304.9     330.4     316.7     343.2
clk_core  FF      original  164.4     171.6     204.3     209.0
clk_cfg   FF      original  181.5     193.1     187.4     198.1
clk_imu   FF      original  178.7     193.6     185.0     201.5
clk_core  SS      ECO       281.2     295.2     380.4     355.8
clk_cfg   SS      ECO       311.2     329.7     322.6     340.7
clk_imu   SS      ECO       306.9     331.8     318.9     344.4
clk_core  FF      ECO       165.4     173.3     223.0     210.6
clk_cfg   FF      ECO       182.1     193.7     188.0     198.7
clk_imu   FF      ECO       179.7     194.2     186.0     202.1
========  ======  ========  ========  ========  ========  ========

The ``minimum_period`` of clk_core at SS is 1,073.8 ps in the original model (1,077.4 ps
in release 1.1) and 1,105.9 ps in the ECO's (1,106.0 ps). At SS the clk_core pin has
12.5 fF (9.5 fF), clk_cfg 1.0 fF (1.1 fF) and clk_imu 0.9 fF (1.1 fF), and the largest
data input is now ``scan_en`` with 9.9 fF (``scan_mode`` had 23.2 fF) in the original
models.

Arcs of the same ports as in section Changes from release 1.0, measured the same way, in
ps. Original database:

===============  ========  ================  ======  ======  ======  ======
port             clock     arc               SS 1.1  SS 1.2  FF 1.1  FF 1.2
===============  ========  ================  ======  ======  ======  ======
``cfg_rdata``    clk_cfg   clock to output   454.6   497.7   237.0   243.2
``cfg_arvalid``  clk_cfg   setup, hold       81.4    118.5   106.0   114.2
``cfg_wdata``    clk_cfg   setup, hold       -25.5   -45.9   104.3   114.7
``imu_ready``    clk_imu   clock to output   542.4   551.4   257.0   265.0
``imu_valid``    clk_imu   setup, hold       371.9   536.5   122.8   150.8
``imu_data``     clk_imu   setup, hold       -29.4   -57.1   139.5   148.9
``meas_tready``  clk_core  clock to output   706.2   773.4   267.4   275.5
``meas_tvalid``  clk_core  setup, hold       189.5   161.2   130.6   132.6
``meas_tdata``   clk_core  setup, hold       -35.2   30.2    140.6   146.1
``inc_tvalid``   clk_core  clock to output   590.9   495.2   317.0   250.7
``inc_tdata``    clk_core  clock to output   622.4   521.9   265.8   236.3
``inc_tready``   clk_core  setup, hold       11.3    30.1    99.2    102.2
``rst_core_n``   clk_core  setup             -265.2  -229.1  -163.9  -142.5
``scan_out``     clk_core  clock to output   799.1   703.6   228.4   226.8
``scan_in``      clk_core  setup, hold       0.2     106.4   155.7   145.8
===============  ========  ================  ======  ======  ======  ======

ECO database:

===============  ========  ================  ======  ======  ======  ======
port             clock     arc               SS 1.1  SS 1.2  FF 1.1  FF 1.2
===============  ========  ================  ======  ======  ======  ======
``cfg_rdata``    clk_cfg   clock to output   459.0   500.9   238.2   244.2
``cfg_arvalid``  clk_cfg   setup, hold       165.2   231.5   98.0    100.6
``cfg_wdata``    clk_cfg   setup, hold       -8.6    -28.4   103.4   113.6
``imu_ready``    clk_imu   clock to output   545.1   557.9   261.4   269.9
``imu_valid``    clk_imu   setup, hold       552.7   836.7   115.4   134.9
``imu_data``     clk_imu   setup, hold       6.2     -33.1   136.0   144.3
``meas_tready``  clk_core  clock to output   736.8   794.4   271.8   277.0
``meas_tvalid``  clk_core  setup, hold       294.7   226.1   127.1   127.9
``meas_tdata``   clk_core  setup, hold       -22.7   44.5    138.8   142.3
``inc_tvalid``   clk_core  clock to output   613.1   508.8   331.7   254.9
``inc_tdata``    clk_core  clock to output   642.6   562.9   269.9   240.0
``inc_tready``   clk_core  setup, hold       69.8    54.2    73.3    98.7
``rst_core_n``   clk_core  setup             -268.5  -228.0  -165.6  -141.8
``scan_out``     clk_core  clock to output   839.2   746.2   230.5   232.1
``scan_in``      clk_core  setup, hold       28.4    129.9   149.5   147.0
===============  ========  ================  ======  ======  ======  ======

The ``imu_valid`` setup arc grows most, by 165 ps (284 ps in the ECO). It still leaves
4.4 ns of the 5 ns clk_imu period in the original model and 4.2 ns in the ECO's.

Changes from release 1.0
------------------------

We rebuilt release 1.0 from commit 8384e66 with ``make views views-eco`` at eight threads
in an empty build folder, and compared its views with those of run 22. Every rebuilt file
has the sha256 that the run record Release 1.0 lists, except the two GDS files, whose
headers carry the time they were written. For every other file the comparison below is
therefore with release 1.0's own views. The GDS files were not compared.

Each view was compared for both databases, release 1.0 against release 1.1:

=========================  ==============================  ===============================
view and item              compared                        result
=========================  ==============================  ===============================
``srif.pins``              the whole file                  identical (same sha256)
``srif.lef`` outline       ``SIZE``                        identical (293.652 x 195.75 um)
``srif.lef`` pins          name, direction, use, layer     identical (588 pins)
                           and rectangles of every pin
``srif.lef`` obstructions  rectangles by layer             M1, M8 and M9 identical, M2 to
                                                           M7 differ
keep-out                   blockages of the routed DEF     identical
``srif.v``                 port list and declarations      identical (39 declarations)
Liberty, five files        pins, bus types, directions     identical (586 pins)
                           and clock pins
Liberty arcs               related pin, type and early     identical (1,039 in func and
                           or late group of every arc      1,127 in shift models)
Liberty values             table entries                   differ (tables below)
=========================  ==============================  ===============================

The obstructions differ because the block is placed and routed anew. The share of the
die that the abstract blocks on any layer from M2 to M7 moves by at most 3.8 points (M6
of the ECO, 71.6% to 67.9%). The netlists hold 166,135 standard cells in the original
and 180,501 in the ECO, against 161,871 and 188,732 in release 1.0. The register map
gains ``ERROR[5]`` (Chachalaca-SRIF interface note, section Registers).

The clock tree paths of the models, rising, at the smallest clock slew, in ps. The shift
models carry the same values.

========  ======  ========  ========  ========  ========  ========
clock     corner  database  min 1.0   min 1.1   max 1.0   max 1.1
========  ======  ========  ========  ========  ========  ========
clk_core  SS      original  295.7     278.6     362.9     335.5
clk_cfg   SS      original  323.5     310.0     332.7     321.2
clk_imu   SS      original  336.0     304.9     348.9     316.7
clk_core  FF      original  184.3     164.4     221.8     204.3
clk_cfg   FF      original  187.4     181.5     192.8     187.4
clk_imu   FF      original  196.1     178.7     203.1     185.0
clk_core  SS      ECO       296.6     281.2     368.5     380.4
clk_cfg   SS      ECO       325.5     311.2     334.8     322.6
clk_imu   SS      ECO       337.0     306.9     350.4     318.9
clk_core  FF      ECO       186.9     165.4     225.2     223.0
clk_cfg   FF      ECO       188.3     182.1     194.1     188.0
clk_imu   FF      ECO       197.0     179.7     204.0     186.0
========  ======  ========  ========  ========  ========  ========

The ``minimum_period`` of clk_core at SS is 1,077.4 ps in the original model (1,078.5 ps
in release 1.0) and 1,106.0 ps in the ECO's (1,101.0 ps), against the 1,111 ps period.

The gap of clk_cfg to clk_core at the registers, in ps:

================================================  ======  ============  ============
measurement                                       corner  release 1.0   release 1.1
================================================  ======  ============  ============
with the port driver (``make report-clocks``)     SS      -6.4          +0.7
                                                  FF      -15.2         -0.3
view sessions, without driver (section Alignment  SS      +5.9          +20.1
of clk_cfg)                                       TT      -3.1          +12.5
                                                  FF      -10.4         +6.4
================================================  ======  ============  ============

Arcs of a few ports for each interface, in ps, at the smallest clock slew and the
smallest load or data slew of each table. A clock-to-output figure is the latest of the
late arcs at SS and the earliest of the early arcs at FF. A setup figure at SS and a hold
figure at FF are the largest constraint. The reset pins have only a setup arc, given at
both corners. Each figure is the worst over rise and fall and over the bits of a bus. The
scan ports are those of the clk_core chains in the shift models. Original database:

===============  ========  ================  ======  ======  ======  ======
port             clock     arc               SS 1.0  SS 1.1  FF 1.0  FF 1.1
===============  ========  ================  ======  ======  ======  ======
``cfg_rdata``    clk_cfg   clock to output   509.4   454.6   251.9   237.0
``cfg_arvalid``  clk_cfg   setup, hold       128.4   81.4    110.6   106.0
``cfg_wdata``    clk_cfg   setup, hold       -43.1   -25.5   116.8   104.3
``imu_ready``    clk_imu   clock to output   558.3   542.4   266.2   257.0
``imu_valid``    clk_imu   setup, hold       427.5   371.9   143.1   122.8
``imu_data``     clk_imu   setup, hold       -67.2   -29.4   160.0   139.5
``meas_tready``  clk_core  clock to output   721.1   706.2   290.7   267.4
``meas_tvalid``  clk_core  setup, hold       124.8   189.5   153.5   130.6
``meas_tdata``   clk_core  setup, hold       -73.3   -35.2   169.1   140.6
``inc_tvalid``   clk_core  clock to output   574.3   590.9   328.2   317.0
``inc_tdata``    clk_core  clock to output   557.7   622.4   240.1   265.8
``inc_tready``   clk_core  setup, hold       11.6    11.3    150.6   99.2
``rst_core_n``   clk_core  setup             -276.8  -265.2  -171.4  -163.9
``scan_out``     clk_core  clock to output   745.3   799.1   252.9   228.4
``scan_in``      clk_core  setup, hold       24.8    0.2     169.6   155.7
===============  ========  ================  ======  ======  ======  ======

ECO database:

===============  ========  ================  ======  ======  ======  ======
port             clock     arc               SS 1.0  SS 1.1  FF 1.0  FF 1.1
===============  ========  ================  ======  ======  ======  ======
``cfg_rdata``    clk_cfg   clock to output   513.6   459.0   253.2   238.2
``cfg_arvalid``  clk_cfg   setup, hold       262.2   165.2   109.2   98.0
``cfg_wdata``    clk_cfg   setup, hold       -28.1   -8.6    112.2   103.4
``imu_ready``    clk_imu   clock to output   565.2   545.1   271.9   261.4
``imu_valid``    clk_imu   setup, hold       616.8   552.7   134.9   115.4
``imu_data``     clk_imu   setup, hold       -32.6   6.2     155.7   136.0
``meas_tready``  clk_core  clock to output   720.6   736.8   288.8   271.8
``meas_tvalid``  clk_core  setup, hold       171.9   294.7   151.8   127.1
``meas_tdata``   clk_core  setup, hold       -60.5   -22.7   159.6   138.8
``inc_tvalid``   clk_core  clock to output   593.7   613.1   338.8   331.7
``inc_tdata``    clk_core  clock to output   603.7   642.6   243.5   269.9
``inc_tready``   clk_core  setup, hold       47.3    69.8    153.7   73.3
``rst_core_n``   clk_core  setup             -280.2  -268.5  -173.1  -165.6
``scan_out``     clk_core  clock to output   777.7   839.2   260.9   230.5
``scan_in``      clk_core  setup, hold       39.5    28.4    163.1   149.5
===============  ========  ================  ======  ======  ======  ======

Pin capacitances moved as well. At SS clk_core has 9.5 fF (5.7 fF in release 1.0), and
the largest data input is ``scan_mode`` with 23.2 fF (30.4 fF), in the original models.
The clk_core scan chains hold 600 to 601 flops instead of 579 to 580, so a pattern
takes 601 shift cycles.
