Placement of the complete RTL
=============================

This run took the first RTL in which every unit was complete through the same flow as
the first placement, and it set the outline that ``flow/settings.tcl`` now holds
(``make place placed-report check-floorplan``, 52 s for synthesis through the placed
report on 8 threads).

Outline
-------

Synthesis gave 145,796 cells against 77,817 in the first run, chiefly because the boundary
cell (42,181 cells) and back-substitution (16,572) replaced stubs and each rotation cell
grew to about 15,700. At the first outline that would have been 75% utilization, so the
outline was derived again: 732 rows of 5,510 sites, a die of 299.70 x 199.80 um. The
floorplan check read 52.9% at the floorplan.

=====================  ========  ========  ========  ========
unit                   run 1     run 2     flops 2   placed 2
=====================  ========  ========  ========  ========
boundary cell          314       42,181    5,528     41,709
back-substitution      652       16,572    4,549     16,056
rotation cell 0        13,222    16,140    3,324     15,725
rotation cell 1        12,693    15,736    3,252     15,406
rotation cell 2        12,643    15,738    3,252     15,253
rotation cell 3        12,952    16,100    3,276     15,631
preintegration         12,808    10,834    1,024     10,665
configuration          4,922     4,903     1,250     4,801
row ingest             3,170     3,032     750       3,019
IMU link               2,526     2,523     835       2,506
sequencer              1,726     1,717     338       1,673
reset synchronizers    150       150       50        154
top and repair         31        162       0         12,392
total                  77,809    145,788   27,428    154,990
=====================  ========  ========  ========  ========

Placed cells exclude taps. ``full_rtl_placement.png`` shows the placement (macros green,
flops dark blue, other cells light blue, pins orange, keep-out hatched). Global placement added 4.3% of cell area in timing repair,
which shows as top-level buffers in the last column.

Timing
------

=========================  ==========  ==========
figure                     run 1       run 2
=========================  ==========  ==========
setup WNS                  -239.7 ps   -254.2 ps
setup TNS                  -819.9 ps   -1,667.9 ps
worst clk_core endpoint    -31.3 ps    -43.8 ps
hold WNS (no clock tree)   -28.9 ps    -26.6 ps
SLVT share                 6.1%        10.7%
=========================  ==========  ==========

::

    cfg_wready (output)                  1069.0 1323.2 -254.2 (VIOLATED)
    gen_cells[0].u_cell.operand_b[2]$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1029.4 1073.2  -43.8 (VIOLATED)
    u_boundary.hh_total[47]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1047.3 1074.9  -27.7 (VIOLATED)
    u_backsub.credits[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1039.8 1061.9  -22.2 (VIOLATED)

The AXI4-Lite ready outputs still come from the core reset through gates, as in the
first run, and can only be mended in the RTL. Within clk_core 13 endpoints miss, by up to
44 ps, which is within the 5% of the period allowed before the RTL is frozen.

Scan
----

27,378 scan flops give 18 chains of 1,477 in clk_core, one of 657 in clk_imu and one of
135 in clk_cfg. The floorplan check fails on the 19 chains over 600 flops and passes
everything else. At 600 flops a chain the design needs 47 chains.

Routing estimate
----------------

A global route on the placed design (M2 to M7, not part of the flow's stages) ended
with no overflow after seven extra passes, using 21% of the tracks in all and 32% on
M4. The router judged 1.5% of the die fuller than detailed routing can fill, the worst
spot at 120% just above the west bank of the second pair (82 to 84 um, 97 to 99 um).

Not checked
-----------

Clock tree, routing, DRC and IR drop are outside this flow, and hold was not repaired.
The RTL was taken as a copy at the start of the run, because the units were still being
edited.
