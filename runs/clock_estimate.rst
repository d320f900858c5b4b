Clock tree in the synthesis estimate
====================================

Once the AXI4-Lite ready outputs came from clk_cfg flops (RTL of 06:30), the placed
design still missed by 61 ps, now in row ingest and the rotation cells:

::

    u_ingest.first_nz[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1041.2 1102.5  -61.3 (VIOLATED)
    u_ingest.phase[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1044.9 1095.8  -51.0 (VIOLATED)
    gen_cells[0].u_cell.operand_b[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1052.3 1101.5  -49.2 (VIOLATED)

Synthesis had reported clk_core missed by 144 ps on the increment outputs, which met by
130 ps once placed. Its estimate charges every output the delay of the clock tree
still to be built. Our port budgets count from the mean clock arrival at the registers,
so the tree costs a port path nothing. Because one clock counted as out of reach,
synthesis built the whole of clk_core for what it judged reachable, and the ingest and
rotation cell paths were left slow.

We left the clock tree out of the synthesis estimate and placed the same RTL again.
Building at high effort instead was also tried, and gave the same netlist.

=============================  ===============  ===============
figure                         tree in          tree left out
                               estimate         of estimate
=============================  ===============  ===============
synthesis estimate, clk_core   -144 ps          +18 ps
cells after synthesis          140,788          139,997
placed cells                   148,395          147,205
SLVT share (placed)            5.8%             4.6%
setup WNS                      -61.3 ps         +2.9 ps
setup TNS                      -712.7 ps        0
hold WNS (no clock tree)       -29.3 ps         -28.7 ps
design area                    29,881 um2       29,876 um2
=============================  ===============  ===============

The placed design now meets setup at SS with ideal clocks, so the synthesis script keeps
the change. The caveat is the clock gates: with no tree in the estimate, the enable
paths into the gates are built as if the gate and its flops were clocked at once, while
after the tree the gate's clock comes earlier. Those paths need a look in the first
timing with a built tree. Hold, routing and IR drop were not examined.
