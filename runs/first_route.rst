First routed run
================

Run 10 takes the RTL of run 9 through the clock tree, global and detailed
routing, a hold repair on the extracted routed design, fillers and the GDS
merge (``make final``). Its picture is ``routed.png``.

Clock trees
-----------

The SRAM clock pins are taken off before the tree is built and joined to the
nearest leaf of their own clock afterwards, the two preintegration macros to
a leaf behind the preintegration clock gate. The clk_cfg tree is delayed at
its root until its mean latency matches clk_core's.

=========  =======  ==============  ==========  ==============
clock      sinks    latency (ps)    skew (ps)   root buffers
=========  =======  ==============  ==========  ==============
clk_core   23,847   388.2 - 398.8   10.6        none
clk_cfg    165      102.0 - 102.8   0.8         13, gap 6.1 ps
clk_imu    677      99.6 - 100.9    1.3         none
=========  =======  ==============  ==========  ==============

The latencies are the tree builder's, at SS on estimated wires, before the
balance chain.

Timing through the stages
-------------------------

========================  ==========  =========  =========================
stage                     setup (ps)  hold (ps)  note
========================  ==========  =========  =========================
tree, before repair       -112.7      -54.2      4,056 hold buffers follow
tree, repaired            +29.6       +10.0      10 ps margin on both
global route, repaired    +34.8       +10.0      no overflow (see below)
detailed route            n/a         n/a        0 router markers
routed, extracted         n/a         -49 (a)    before the routed repair
routed repair             +21.5       +10.1      131 hold buffers, 0 markers
final stage report        +88.7       -45.0      see below
========================  ==========  =========  =========================

(a) The worst ends were the banks' write data (gen_cells[0] bank, wd_in) and
the clk_core to clk_cfg crossing into the AXI4-Lite response flops. Both
clock ends gain wire delay once routed: the macro clock pins hang on leaves
up to 18 um away, and the clk_cfg balance chain sits on one long net.

Global routing reported 608 gcell edges over the adjusted capacity (0.25 off
every layer) by 633 tracks, all with free tracks left, so no edge
overflowed its real capacity.

Open points
-----------

- The final stage, which reads the same database after fillers only,
  reports hold -45.0 ps on the clk_cfg response flops and setup +88.7 ps,
  where the repair stage ended at +10.1 and +21.5 ps. The two sessions
  read the constraints in the same order. The cause is not found yet, and
  sign-off's own extraction decides.
- ASAP7's technology LEF has no antenna rules, so the antenna step checks
  nothing.
- No decaps are placed.
