Synthesis margin
================

On the RTL of 05:44 the placed clk_core paths missed by up to 106 ps, against 7 ps in the
synthesis estimate. The worst ends were the rotation cells' product registers, fed by a
carry chain of about 24 full-adder cells that synthesis had judged to fit:

::

    gen_cells[1].u_cell.product[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1042.9 1149.1 -106.2 (VIOLATED)
    gen_cells[0].u_cell.product[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1049.3 1150.0 -100.7 (VIOLATED)
    u_boundary.a_norm_d[23]$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1045.3 1128.3  -83.0 (VIOLATED)

The wires of the placed chain cost more than the estimate allowed. We gave synthesis 5%
more delay on register-to-register paths than the constraints' derate (a setting of
the synthesis script) and placed the same RTL again with every other
setting unchanged.

=============================  ===============  ===============
figure                         without margin   with 5% margin
=============================  ===============  ===============
cells after synthesis          138,249          140,029
placed cells                   147,056          147,886
SLVT share (placed)            6.6%             7.0%
worst clk_core endpoint        -106.2 ps        -52.1 ps
setup WNS (AXI4-Lite ready)    -240.4 ps        -236.7 ps
setup TNS                      -3,320.0 ps      -1,238.0 ps
hold WNS (no clock tree)       -27.5 ps         -28.7 ps
design area                    29,733 um2       29,793 um2
=============================  ===============  ===============

The margin halved the worst clk_core miss for 0.6% more placed cells, so the synthesis
script keeps it. With it, the RTL of 05:47 placed with clk_core at -19.5 ps, within the
5% allowed before freeze. One new miss showed in run 4: ``inc_tdata[10]`` ended 33 ps
late because back-substitution drives the increment port through a select after its
output register, across most of the die. The fix belongs in the RTL, which should
register ``inc_tdata`` as the last step; in the later runs placement repair met it.

The AXI4-Lite ready outputs are unchanged by the margin, as expected (see
``first_placement.rst``). Hold, routing and IR drop were not examined.
