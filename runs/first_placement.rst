First placement
===============

This run took the first RTL that synthesized as a whole through synthesis, floorplan,
grid, scan swap, global placement, scan stitch and detailed placement
(``make place placed-report check-floorplan``). It set the first outline, which the
placement of the complete RTL replaced, and found two faults that the flow cannot mend.

Outline
-------

Synthesis gave 77,817 cells (9,903 um2) besides the 9,831 um2 of macros, against the
plan's 58,000 cells. At 53% of the core less the keep-out and 1.5:1 that needs
610 rows of 4,595 sites, a die of 250.29 x 166.86 um in place of 238 x 159 um. The
floorplan check then read 53.0% at the floorplan.

=====================  =======  =======
unit                   cells    flops
=====================  =======  =======
rotation cell 0        13,222   2,963
rotation cell 1        12,693   2,891
rotation cell 2        12,643   2,891
rotation cell 3        12,952   2,915
preintegration         12,808   1,446
configuration          4,922    1,250
row ingest             3,170    750
IMU link               2,526    835
sequencer              1,726    338
back-substitution      652      0
boundary cell          314      0
reset synchronizers    150      50
top                    31       0
total                  77,809   16,329
=====================  =======  =======

Back-substitution and the boundary cell were stubs in this RTL, so the count will grow.

Timing
------

Placed at SS with ideal clocks, WNS was -239.7 ps and TNS -819.9 ps. The worst paths:

::

    cfg_wready (output)                  1069.0 1308.7 -239.7 (VIOLATED)
    cfg_arready (output)                 1069.0 1279.2 -210.2 (VIOLATED)
    cfg_awready (output)                 1069.0 1263.3 -194.3 (VIOLATED)
    gen_cells[3].u_cell.product_high[32]$_DFF_P_/D  1043.5 1074.9  -31.3 (VIOLATED)
    gen_cells[0].u_cell.operand_b[5]$_DFF_P_/D      1046.9 1076.6  -29.7 (VIOLATED)

The three AXI4-Lite ready outputs are driven through gates from the core reset
synchronizer (``u_rst_core.rst_reg``). That path starts on a clk_core edge and ends at a
clk_cfg output, so it has one core period less the 1,100 ps output budget, the 20 ps
alignment window and the uncertainty, which no logic meets. The fix is in the RTL: the
ready outputs must come from clk_cfg flops, with the core reset brought into clk_cfg
as a level. The rotation cells miss by up to 31 ps on the multiplier's product
registers, which is within the 5% allowed before the RTL is frozen. Hold before the
clock tree was -28.9 ps, to be repaired after the tree.

Scan
----

The stitch made 20 chains as required, but 16,279 scan flops do not fit 20 chains of at
most 600: clk_core got 18 chains of 860, clk_imu one of 657 and clk_cfg one of 135. The
floorplan check fails on these 19 chains and on nothing else. Either the flop count has
to fall below 12,000 or the chain count has to rise to 28 or more.

Not checked
-----------

Clock tree, routing, DRC and IR drop are outside this flow. Hold was not repaired.
