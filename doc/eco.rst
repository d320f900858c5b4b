Kit release ECO
===============

After sign-off, the kit's late release bans the xp33 and xp5 drives of every cell and
all SLVT flops, and raises the per-unit-length wire capacitance of M2 to M5 by 12%, in
the router's RC and in extraction. We take the release as an ECO on the signed-off
routed layout (``$(FLOW)/final.odb``). The frozen design's RTL and stage scripts stay
as they are, so ``make final`` still rebuilds that layout, and the ECO is a chain of
stage scripts on top of it with its own sign-off configuration,
``signoff/srif_eco.toml``. The tools that run each step are listed in ``tools/``.

Derived kit
-----------

``make kit-release`` runs ``scripts/kit_release.py`` on the installed platform and
writes ``build/kit_release/``. Nothing of the kit is copied into the repository.

=======================  ===============================================================
file                     content
=======================  ===============================================================
``banned_cells.txt``     every banned master, one a line
``release.tcl``          the banned list, the drive swaps and the remaps, for the flow
``remap.tsv``            the remap table, readable
``layer_rc.tcl``         the platform's ``setRC.tcl`` with M2 to M5 capacitance raised
``rcx_patterns.rules``   the platform's extraction rules with M2 to M5 capacitance raised
=======================  ===============================================================

The script reads the LEF and the SS Liberty files of the three flavours in use (LVT,
SLVT, RVT). A master is banned when it is a logic cell (LEF class ``CORE``) whose drive
is exactly ``xp33`` or ``xp5``, or when it is an SLVT cell with a ``ff``, ``latch`` or
clock gate group in Liberty. That gives 90 masters at xp33, 45 at xp5 and 33 SLVT
sequential cells (17 flops, 6 latches, 10 clock gates).

We count SLVT latches and clock gates as flops. Both hold state and carry setup and
hold checks that are characterized as a flop's are, and the release does not say why
SLVT flops go, so we cannot show that its reason spares them. The block uses no SLVT
latch or clock gate, so the reading costs nothing here.

FILLERxp5 is not banned. It is a spacer (LEF class ``CORE SPACER``) with no transistors
and no Liberty view, and its ``xp5`` is a width of one site rather than a drive. It
fills every gap of an odd number of sites, since FILLER and the decaps are all of even
width, and the signed-off layout holds 48,814 of them. With FILLERxp5 banned, every odd
gap would have to close or widen, which moves most of the placed cells and is no longer
an ECO.

The script stops with an error on a kit file that it cannot read: a LEF macro without
its end, a Liberty group out of balance, a line of ``setRC.tcl`` or of the rules that it
does not know, a rules table with a short row, or a layer among M2 to M5 that has no
capacitance. ``make kit-release-bad`` builds damaged copies of the kit
(``tests/cases/kit_bad/make_bad_kit.py``) and requires each refusal.

Swaps and remaps
----------------

A banned drive takes the nearest allowed drive of the same cell, family and flavour
(the larger of two at equal distance), and an SLVT flop its LVT twin. Pins keep their
names, so only the master changes. Most go to x1, and INV, NAND2, NOR2, AOI31 and
OAI31 go to xp67.

24 families exist only at xp33 or xp5. Their instances are rebuilt from allowed cells
of the same function. The script compares truth tables from the Liberty functions and
takes, in this order, the fewest cells, the fewest inputs tied together and the least
area. Pins are matched by letter, so a tied pin shares the net of a pin of the same
group (``OA331`` with ``B3`` on the net of ``B2`` gives ``OAI321`` behind an inverter).
Every replacement stays in the flavour of the cell it replaces.

=================================  ==================================================
family                             replacement
=================================  ==================================================
AOI222, AOI32, AOI322, AOI33,      the AO cell of the same inputs (x1 or x2), then
AOI331, AOI332, AOI333             INVx1
AOI311, AOI321                     AO331x1 with the missing inputs tied, then INVx1
OAI211, OAI221, OAI222, OAI33,     the OA cell of the same inputs, then INVx1
OAI331, OAI332, OAI333
OAI311, OAI32, OAI321, OAI322      OA331x1, OA33x2 or OA332x1 with inputs tied, then
                                   INVx1
MAJI                               MAJx2, then INVx1
A2O1A1I                            AO21x1 (A1, A2, B), then NAND2x1 with C
O2A1O1I                            OA21x2 (A1, A2, B), then NOR2x1 with C
HA                                 NAND2x1 for CON and XNOR2x2 for SN
=================================  ==================================================

The first cell of a remap keeps the instance's name, and further cells and inner nets
take the name with ``_eco1`` and ``_eco_n1``.

Raised RC
---------

``layer_rc.tcl`` repeats every line of the platform's ``setRC.tcl`` with the
capacitance of M2 to M5 multiplied by 1.12. The signal and clock averages are raised by
the same factor, which overstates them slightly for wires on M6 and M7 (a quarter of
the block's wire length). The ECO stages source it after ``flow/rc.tcl`` and take the
clock estimate from M5 again, since ``set_wire_rc -layer`` copies the layer's values
when it runs.

In the extraction rules, each row of a table holds a distance, the coupling
capacitance, the capacitance to ground and the resistance. The coupling and ground
values of every table of Metal 2 to Metal 5 are multiplied by 1.12, and resistance,
the other layers and the ``RESOVER`` tables (which hold resistance only) stay as they
are.

ECO stages
----------

==============  ========================  ==============================================
step            script                    work
==============  ========================  ==============================================
swap            ``flow/eco_swap.tcl``     fillers out, swaps and remaps, legalizing,
                                          incremental global route, detailed route
repair          ``flow/eco_repair.tcl``   functional setup, hold, slew and capacitance
                                          on the raised extraction, in up to three rounds
skew            ``flow/eco_skew.tcl``     one clock buffer ahead of registers that stay
                                          short while their onward paths have slack,
                                          then one repair round
shift           ``flow/eco_shift.tcl``    shift-mode hold on the raised extraction
final           ``flow/eco_final.tcl``    the next larger clock buffer on each leaf
                                          whose sinks pass 70 ps at SS on the raised
                                          extraction, and a second buffer for the far
                                          sinks of a leaf that is already the largest,
                                          then setup once more where the shift stage
                                          or the clock steps left it short, fill,
                                          wiring checks, reports, database, DEF and
                                          netlist
timing          ``flow/eco_timing.tcl``   setup and hold, one mode and corner a session
==============  ========================  ==============================================

``flow/eco_common.tcl`` reads the settings, both corners and the derived files, and
holds the steps that every stage repeats. The banned masters join the flow's
``dont_use`` list in every stage, so no repair brings one back.

Before each legalization, every cell that kept its master and place is set ``LOCKED``,
and it is set ``PLACED`` again afterwards. Only new, resized and remapped cells then
move. Note that the repair itself may move a cell for shorter wires before that, and
that a locked cell is not resized, so the locks are set around the legalizer alone. Each net on a cell that changed or
moved loses its detailed wires, so that the
router connects it to the new pin shapes, and the incremental global route gives its
guides. Where the detailed router stops on a pin without access (DRT-1231), the stage
removes every signal wire, keeps the global routes and routes again once.

The repair works as the routed repair of the flow does: ``repair_design``, then setup
with a 5 ps margin and hold with a 10 ps margin, both corners loaded, on the wires
extracted with the raised rules. ``repair_design`` takes a 10% capacitance margin,
because it judges loads on the incremental global route, which reads up to 1.5% below
the extraction. Without the margin three drivers stayed up to 0.4 fF over their limit,
and sign-off failed one of them at FF (run 21). The swapped cells are larger and the remaps add a
stage, so a round repairs, legalizes and routes again, and up to three rounds run
while setup or hold misses. Settings that only the layout tool knows are not in the
stage script. They come from the tool's hook, ``tools/hooks/eco_repair.tcl``, which the
make rules name in ``ECO_REPAIR_HOOK``.

The repair stops a few picoseconds short on the boundary's normalizer registers
(``u_boundary.a_norm_d``), whose 44-stage paths start at registers clocked about 60 ps
later than they are. The skew step takes every register within 5 ps of failing whose
paths onward keep at least 25 ps, and puts one BUFx4 clock buffer (about 15 ps at SS)
ahead of its clock pin on its leaf net, then repairs setup and hold once more and routes
the changed nets.

The final stage writes ``eco_final.odb``, ``eco_final.def`` and ``eco_final.v`` (taps
and fillers left out, as in ``final.v``), and ``make eco`` merges
``eco_final.gds`` as the flow merges ``final.gds``. Outline, pins and macros are not
touched by any stage.

Checks
------

``make eco-check`` runs the two checks of ``scripts/check_eco.py`` on the ECO's layout.

- ``banned``: no instance of a master in ``banned_cells.txt``, in the DEF and in the
  netlist.
- ``macros``: every macro of the signed-off DEF has the same master, place and
  orientation in the ECO's DEF, and no macro is new.

``make eco-check-bad`` requires both to fail: ``banned`` on the signed-off DEF and
netlist, and ``macros`` on copies of the ECO's DEF with one macro moved by one site or
mirrored (``tests/cases/eco_bad/make_bad_def.py``).

``make eco-scan-sim`` shifts a flush and a pattern through every chain of the ECO's
netlist in simulation, as ``make scan-sim`` does for the signed-off netlist. The ECO
does not stitch the chains again, but its repairs add and resize buffers on them.

``make eco-timing`` gives WNS, TNS and worst hold in both modes at SS and FF for the
signed-off layout with the kit's rules and with the raised rules, and for the ECO's
layout with the raised rules. ``make eco-signoff`` runs the sign-off command on the
ECO's layout with ``signoff/srif_eco.toml``. That configuration includes the same
limits as ``signoff/srif.toml`` and the same design settings, extracts every corner
with the raised rules, and holds pins, pin order and outline to the signed-off DEF
(``[frozen]``).
