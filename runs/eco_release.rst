Kit-release ECO on the signed-off layout
========================================

Run 17 takes the kit's late release as an ECO (``make eco``, commit 468905b) on the
routed database of run 16 with its clock leaves resized for slew (the layout that run 18
repeats at eight threads). The derivation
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
(c) ECO layout after repair, raised rules    func   SS      +10.0   0      +29.1
                                             func   FF      +236.5  0      +13.0
                                             shift  SS      +974.5  0      +29.1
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
cells changed by the repair        18,004
cells added by the repair          13,763
clock buffers added for skew       2
cells removed                      0
standard cells after the ECO       188,732
SLVT share after the ECO           16.5%
=================================  =========

Setup
-----

The repair ran two rounds (-38.3 and +0.1 ps at SS on its own extraction). Its short
endpoints are the boundary's normalizer registers ``u_boundary.a_norm_d``: the worst
path runs 44 stages, every one SLVT, from ``u_boundary.hh_exp_d[4]``, and its launch
clock arrives 62 ps after the capture clock. The repair reports that further steps cost
more area than they gain, although 47% of the core is free.

Before this run, the ECO on run 15's layout stopped at -11.7 ps with the repair's area
price at 10 and at -5.8 ps (TNS -20 ps) at 40, after three rounds. The useful-skew step
(``flow/eco_skew.tcl``) then puts one clock buffer ahead of the 13 registers within 5 ps
of failing whose onward paths keep at least 25 ps (their worst was +71.5 ps), on two
leaf nets. On run 15's layout it took setup from -5.8 to +6.6 ps; here it gives +10.0 ps
at SS with hold unchanged.

The own checks pass: no banned master among the 631,557 components of the ECO's DEF
or in its netlist,
the eight macros where the start has them, and scan shift through every chain of the
ECO netlist. Their bad cases fail as they must (the start's DEF and netlist hold 66,915
banned instances of 28 masters; a moved and a mirrored macro are refused). The ECO's
sign-off runs in run 18, beside the original's.

Sign-off
--------

The ECO's whole sign-off run (``signoff run signoff/srif_eco.toml --record``, four
jobs) was started by hand on run 18's clone (468905b) and build after the kernel stopped
the one that ``make signoff`` had started. It took 1 hour 55 minutes:

::

    SIGNOFF PASS srif_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen (pins, pin order and outline equal to the start's), macros, slack (+16.6 ps setup
at SS, +12.9 ps hold at FF on the raised extraction), clocks (slew at typical included),
electrical, IR, DRC, LVS, gate-level 24 of 24, mutants and goals pass. Its figures are
the ``srif_eco`` rows of ``runs/signoff.csv``. Not applicable: antenna (the kit has no
rules), rebuilt and faults (none listed), levels, and record (first figures written).
