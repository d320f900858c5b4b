Run 9: scan chains sized by the flop count
==========================================

The first floorplan check on run 8 failed on the chains: 24,637 scan flops in 20 chains
gave 1,324 flops a chain against the limit of 600. The plan had 20 chains from its first
estimate of about 12,000 flops, but the design holds twice that.

We kept the limit and raised the chain count. The scan ports are now ``scan_in[43:0]``
and ``scan_out[43:0]``, and the stitch gives each domain one chain and the rest to the
domain with the longest chains.

::

    chains on clk_cfg: 1 of 155 to 155 flops
    chains on clk_core: 41 of 581 to 582 flops
    chains on clk_imu: 2 of 328 to 329 flops
    286312 checks passed, 0 failed

============================  ==========  ==========
figure                        run 8       run 9
============================  ==========  ==========
chains                        20          44
longest chain (flops)         1,324       582
WNS at SS, ideal clocks (ps)  +10.7       -47.1
TNS (ps)                      0           -146.7
placed cells                  148,285     148,334
SLVT share                    5.0%        6.7%
============================  ==========  ==========

The netlist differs from run 8 only in the scan ports, yet the worst clk_core endpoint
moved by 58 ps, to the second multiplier stage of rotation cell 3
(``product_low`` to ``product[47]``). It stays inside the 56 ps allowed at placement, but
it shows how little margin that stage has. A third multiplier stage in the rotation cell,
or a placement bound around each cell's multiplier, is the next fix if routing loses more.
Hold (-29.1 ps) is not repaired before the clock tree. The flow stops at detailed
placement, so overflow and DRC are not measured in this run.
