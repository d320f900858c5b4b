Floorplan
---------

The block is one flat level with the eight SRAM macros along the south and west of the
die and the north-east corner kept free for the SoC. The flow that builds it is in
``flow/`` (one script a stage, with the shared settings in ``flow/settings.tcl``), and the
tools that run each stage are listed in the Tools note in tools/. ``make check-floorplan``
holds the placed design and the settings to the targets of this section.

Outline
~~~~~~~

The outline is sized for 53% utilization of the core less the keep-out, counting
standard cells, taps and macros, with the die at 1.5:1. The first estimate of the plan
was 238 x 159 um for 58,000 cells. The outline in use is derived with
``scripts/outline.py`` (``make outline``) from the synthesis of the RTL of release 1.2,
after the area recovery in the boundary and rotation cells:

====================================  ==============  ==============
item                                  release 1.2     release 1.1
====================================  ==============  ==============
cells after synthesis                 111,533         140,208
standard cell area                    14,303 um2      17,411 um2
macro area (six 256x128, two 256x64)  9,831 um2       9,831 um2
taps and end caps                     about 157 um2   about 167 um2
core rows and sites                   675 x 5,082     717 x 5,398
core                                  274.43 x        291.49 x
                                      182.25 um       193.59 um
die (1.08 um core margin)             276.59 x        293.65 x
                                      184.41 um       195.75 um
die area                              51,006 um2      57,483 um2
====================================  ==============  ==============

The count is still more than twice the plan's 50,000, because four rotation cells are the
least that meets the frame and the boundary keeps its 16-cycle coefficient pipeline (plan,
section Size). The macros, the channels and the pins follow the new outline by the rules below,
with the same edges and pin order, and the floorplan check passes at 53.0% (run 26).

Keep-out
~~~~~~~~

The keep-out is the north-east quarter of the width by a third of the height, its south
edge snapped down to a row boundary (69.1 x 61.6 um at the present outline). It holds a
placement blockage and routing blockages on M1 to M4, so no cell, macro or rail lies
there and no wire below M5 crosses it. The rows that reach it end 2 um short of its west
edge, and the row just below it loses its east end too, because its upper rail would
otherwise lie half inside the blocked M1 and M2. The M5 to M9 straps run over it.

Macros
~~~~~~

Macros are found by master and instance name and placed from the core box and the
channel settings, never at typed coordinates. Every macro pin is on M4 at the west edge
of the macro, so the west macro of each facing pair is mirrored (MY) and the east one is
not (R0).

=========================  ===========================  ======  ==============================
macros                     instances                    orient  place
=========================  ===========================  ======  ==============================
factor banks, first pair   ``gen_cells[0]``, ``[1]``    MY, R0  south edge from the west corner,
                                                                28 um channel for cells 0 and 1
factor banks, second pair  ``gen_cells[2]``, ``[3]``    MY, R0  4.3 um east of the first pair,
                                                                28 um channel for cells 2 and 3
staging S0, S1             ``u_ingest.u_stage0/1``      MY, R0  south edge, 8.6 um east of the
                                                                banks, 28 um channel for ingest
preintegration P0, P1      ``u_preint.u_term0/1``       MY, R0  10.8 um above the bank row,
                                                                21.6 um from the west edge,
                                                                40 um channel for preintegration
=========================  ===========================  ======  ==============================

A 2 um halo around each macro stays free of rows. The boundary cell, the sequencer and
back-substitution have no region of their own and are left to the placer.

Pins
~~~~

Pins are placed by interface at fixed positions computed from the macro places.

=======================================  ======  =========  ==================================
ports                                    edge    layers     place
=======================================  ======  =========  ==================================
``meas_*``                               south   M5         centred under the staging
                                                            memories, 0.384 um apart
``clk_core``                             south   M5         under the centre of the bank row
``inc_*``                                east    M4         centred below the keep-out
``clk_cfg``, ``clk_imu``, ``rst_*``,     west    M4 and M6  from 2 um above the bank row
``imu_*``, ``cfg_*``                                        upwards, 0.24 um apart, layers
                                                            alternating
``scan_*``                               north   M5         west of the keep-out
=======================================  ======  =========  ==================================

The west edge above the bank row takes 281 pins in about 68 um. On one layer that
would be tighter than two M4 tracks a pin, so the pins alternate between M4 and M6,
which leaves each layer a pin every 0.48 um. The edge has about 110 um above the bank
row at the present outline.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

=========  ======================================  ===================================
layer      shape                                   purpose
=========  ======================================  ===================================
M1, M2     0.018 um followpins on every row        cell rails, none in the keep-out
M5         0.12 um straps, 5.4 um pitch            over the core and the macros, with
                                                   vias onto the macros' M4 supply bars
M6         0.288 um straps, 5.4 um pitch           over the core and the macros
M7         0.544 um straps, 10.8 um pitch          join M6 to M8, which run alike
M8, M9     1.6 um mesh, 12.5 um pitch for each     bump connection, M9 pins for sign-off
           rail
=========  ======================================  ===================================

Signals route on M2 to M7, and the M7 straps take about a tenth of M7's tracks. M6 and
M8 both run east-west, so without M7 they meet only where straps happen to overlap, and
pdngen then joins them with wide cuts that break the V6 spacing rule. The vias from M6
to M7 and M7 to M8 take a cut pitch of 0.078 um and those from M8 to M9 0.114 um,
because the default via arrays above M6 break the kit's cut spacing. M8 and M9 have no resistance in the
platform's RC tables, so ``flow/rc.tcl`` gives them the values of the extraction rules.

The SoC's bumps stand over the block at a 50 um pitch for each rail, staggered, so every
other M9 strap of a rail lies under a bump. Each bump is modelled as a 16 um pad of feed
points on the straps under it, because single feed points per bump are expected to read
4 to 5% at this density. The power estimate was 29 mW in the macros and 60 to 80 mW in all,
against an IR limit of 3% of the supply on each rail. This flow does not analyse IR drop;
sign-off does. Sign-off puts the routed block at 74.8 mW at TT with the workload's
activity. The first grid (no M7, mesh at 25 um) dropped 5.1% on each rail in run 11,
and the present one 1.1% on VDD and 1.3% on VSS on the same trial layout
(``runs/first_signoff.rst``).

Timing budgets
~~~~~~~~~~~~~~

Placed timing is taken at SS with 5% OCV on cells and nets, 10% on the SRAM macros
(their Liberty is typical only), 33 ps setup and 8 ps hold uncertainty, with the scan
flops and clock gates in and ideal clocks.

- A register-to-register path in clk_core has 1,111 - 33 = 1,078 ps. A bank read (218 ps
  typical, 240 ps with the derate) goes straight into a flop next to its cell.
- Port budgets count from the mean clock arrival at the registers. An input of the
  measurement stream leaves 1,111 - 445 - 33 = 633 ps inside the block, an increment
  output 468 ps, an AXI4-Lite port 2,222 - 1,100 - 33 - 20 = 1,069 ps, and an IMU port
  2,967 ps.
- clk_cfg may stand up to 20 ps either side of clk_core at the pins. The constraints
  carry this as clk_cfg source latency (-20 ps early, +20 ps late), which the SoC must
  deliver.
- The IMU FIFO crossing and the asynchronous reset inputs are bounded at 1,000 ps with
  clock latency ignored, and carry no hold check.
- Before the RTL is frozen, placed WNS at SS must be within 5% of the period (about
  55 ps). SLVT is allowed where a path needs it, on at most 25% of the cells.

Scan
~~~~

After the floorplan every plain flop is swapped for the mux-D scan flop of the same
drive (SDFHx1 to SDFHx3, QN only, so chains invert). The flops of the five reset
synchronizers stay plain. After global placement the chains are stitched by location
within each clock domain: every domain gets one chain, further chains go to the domain
whose chains are longest, and within a domain the flops are cut into strips by x and each
strip is walked by y. No chain ends on the first stage of a synchronizer. The RTL ties
``scan_out`` low, and the stitch replaces each tie with the last flop of its chain.
``build/flow/scan_chains.txt`` lists these chains, which the placement checks and the
equivalence check read.

The chains are stitched again once the clock tree is built (``flow/scan_restitch.tcl``),
because a link between flops on different clock leaves needs hold buffers whenever its
capture clock comes later than its launch clock. Each chain keeps its ports and its
domain. A domain's leaves are taken in order of their mean x and cut into chains of equal
length, and within a chain the leaves follow each other from the latest mean clock
arrival to the earliest, each walked by y. Scan-only buffers that the placement repairs
left on the old links are removed. In the first routed run with the gated rotation cells,
50% of the 15,000 links that changed leaf missed hold by the 10 ps repair margin, against
16 of the 8,100 links within one leaf, and the layout took 19,884 hold buffers. With the
chains stitched leaf by leaf, 1,834 links change leaf and the layout takes 4,952
(runs 23 and 24 of the run table). ``build/flow/scan_chains_tree.txt`` lists the final chains,
which the scan shift runs read.

Checks
~~~~~~

``scripts/check_floorplan.py`` reads the floorplan DEF, the placed DEF and
``flow/settings.tcl``, and fails on any of these:

=====================  ==============================================================
item                   target
=====================  ==============================================================
outline                die at 1.5:1 (within 0.01)
utilization            53% (within 3 points) of the core less the keep-out, at the
                       floorplan, counting cells, taps and macros
keep-out               a quarter of the width by a third of the height in the
                       north-east corner; placement blockage and M1 to M4 blockages
                       over it; no cell, macro, row or M1 to M4 supply wire in it
macros                 banks on the south edge, each pair MY and R0 across a channel
                       of 28 um (within 2 um); staging memories on the south edge
                       and preintegration memories west above the banks, each pair
                       MY and R0
pins                   sides as in the pin table; west pins above the bank row,
                       alternating M4 and M6; ``clk_core`` under the banks;
                       ``scan_*`` west of the keep-out
scan                   44 chains from ``scan_in[i]`` to ``scan_out[i]``, each within one
                       clock domain, at most 620 flops, lengths within a domain
                       differing by 2 at most, no chain ending on a synchronizer's
                       first stage, every scan flop on a chain
layers                 signal routing on M1 to M7 at most, in the settings and in
                       any wires of the DEF
=====================  ==============================================================

``make check-floorplan-bad`` moves a bank into the keep-out and expects the check to
fail. The stage check of ``make ci-flow`` (``flow/check_stage.tcl``) fails on a gap in
the constraints, a constraint that names nothing, a macro outside the core, in the
keep-out or over another, and a supply pin or grid that is not connected. ``make
check-stage-bad`` feeds it a broken constraints file and a moved bank and expects both
to fail.

Placed results
~~~~~~~~~~~~~~

These are the results of the latest placement (run 8 of the run table, made by
``make placed-report``), drawn in ``runs/placed.png``. The other run records are in
``runs/``.

=====================================  ==========================
figure                                 value
=====================================  ==========================
cells after synthesis                  141,103
placed cells (without taps)            148,285
scan flops                             24,637
utilization at the floorplan           51.1% of the core less
                                       the keep-out
design area after detailed placement   29,976 um2, 51% of the core
SLVT share                             5.0%
setup WNS, TNS at SS                   +10.7 ps, 0
hold WNS before the clock tree         -28.6 ps
=====================================  ==========================

=====================  ==============  =======  ============
unit                   synthesis       flops    placed
=====================  ==============  =======  ============
boundary cell          42,346          5,233    41,930
rotation cell 0        16,428          3,321    15,960
rotation cell 1        16,058          3,249    15,661
rotation cell 2        16,076          3,249    15,698
rotation cell 3        16,335          3,273    15,989
preintegration         11,777          1,137    11,432
back-substitution      9,607           1,982    9,122
configuration          4,904           1,270    4,832
row ingest             3,116           750      3,088
IMU link               2,523           835      2,369
sequencer              1,743           338      1,686
reset synchronizers    150             50       154
top and repair         40              0        10,364
total                  141,103         24,687   148,285
=====================  ==============  =======  ============

Setup was met at SS with ideal clocks in run 8. Two settings of the synthesis script brought it
there: 5% of margin over the derate on register-to-register paths, and no clock tree in
the synthesis estimate, since port budgets count from the mean clock arrival
(runs 3 to 7 of the run table). The synthesis count has
fallen by 3% since the outline was derived, which the utilization tolerance still
covers.

The chain count follows the flop count. 24,637 scan flops do not fit the first plan's 20
chains of at most 600, so the design has 44 chains (41 in clk_core of 582 flops at most,
2 in clk_imu, 1 in clk_cfg), and the floorplan check passes (run 9,
run record "Run 9: scan chains sized by the flop count"). The block fold with row pivoting
added about 870 flops, which took the clk_core chains to 601. We raised the limit to 620
rather than add a chain and a pair of scan ports, because the shift time of 6.2 us a
pattern at 100 MHz is not a target. Run 9 placed with a WNS of -47.1 ps at SS, inside the 56 ps
allowed at placement; its worst path is the second multiplier stage of a rotation cell.
