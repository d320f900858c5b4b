Kit-release ECO on the signed-off layout
========================================

Run 17 takes the kit's late release as an ECO (``make eco``, commit cd3c63c) on the
routed database of runs 15 and 16, which eight threads repeat exactly. The derivation
bans 28 masters that the layout uses, all xp5 drives; the layout held no xp33 cell and
no SLVT sequential cell, because the flow's own list of unused cells already bars them.
The stages swap and remap, legalize with the unchanged cells locked, repair with the
banned masters barred and M2 to M5 capacitance raised by 12% in both the router's RC
and the extraction, route incrementally and fill. The method and the choices on
latches, clock gates and FILLERxp5 are in the ECO note (doc/eco.rst).

Before and after
----------------

One mode and corner a session, from ``make eco-timing``, in ps. WNS is the worst setup
slack and hold the worst hold slack.

===========================================  =====  ======  ======  =====  =====
layout and extraction rules                  mode   corner  WNS     TNS    hold
===========================================  =====  ======  ======  =====  =====
(a) signed-off layout, kit rules             func   SS      +32.5   0      +19.8
                                             func   FF      +261.6  0      +12.6
                                             shift  SS      +974.8  0      +19.8
                                             shift  FF      +987.8  0      +12.6
(b) signed-off layout, raised rules          func   SS      +23.4   0      +20.4
                                             func   FF      +260.4  0      +12.7
                                             shift  SS      +974.3  0      +20.4
                                             shift  FF      +987.5  0      +12.7
(c) ECO layout after repair, raised rules    func   SS      -5.8    -20.0  +29.3
                                             func   FF      +241.9  0      +13.0
                                             shift  SS      +974.5  0      +29.3
                                             shift  FF      +987.7  0      +13.0
===========================================  =====  ======  ======  =====  =====

The raised capacitance alone costs 9 ps at SS. The swaps cost far more, because every
xp5 cell on a path becomes a larger cell with more input load, and each remap of a family
that exists only at xp5 puts an inverter behind an AND-OR cell.

=================================  =========
change                             instances
=================================  =========
drive swaps                        54,021
remapped instances                 12,894
cells added by the remaps          12,894
cells changed by the repair        18,650
cells added by the repair          8,944
cells removed                      0
standard cells after the ECO       183,839
SLVT share after the ECO           12.9%
=================================  =========

Setup
-----

The repair ran three rounds (-28.0, -7.8 and -5.8 ps at SS) and stopped with 13
endpoints short, all ``u_boundary.a_norm_d``. The worst path runs 44 stages, every one
SLVT, from ``u_boundary.hh_exp_d[4]``, and its capture clock arrives 62 ps before its
launch clock. The repair reports that further steps cost more area than they gain. With
the area price of a setup step at 10 (the trial's setting) it stopped at -11.7 ps and at
40 it stops at -5.8 ps, with 47% of the core still free. The miss stands in
signoff/pending as ``srif_eco:slack``.

The own checks pass: no banned master among the 645,800 components of the ECO's DEF or in its netlist,
the eight macros where the start has them, and scan shift through every chain of the
ECO netlist. Their bad cases fail as they must (the start's DEF and netlist hold 66,915
banned instances of 28 masters; a moved and a mirrored macro are refused).
