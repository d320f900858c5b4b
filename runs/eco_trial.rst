Kit release ECO trial
=====================

The ECO of the ECO note (section Kit release ECO) was tried on run 13's routed
database: ``final.odb``, ``final.def`` and ``final.v`` of run 13, built from commit
a812d8b. The ECO stages ran on copies of these, with four threads, from the make rules
of the note, and a second run from scratch gave a DEF equal byte for byte to the first.

Swap and remap
--------------

Run 13 holds 67,680 instances of banned masters, all of them xp5 drives: OAI22xp5
alone 25,567, NAND2xp5 11,281, OAI221xp5 5,906 and AOI322xp5 5,229. It holds no xp33
cell and no SLVT flop, latch or clock gate, since the flow's ``dont_use`` list already
kept those out. The swap stage reported::

    swapped 55055 remapped 12625 remap_cells 25250 changed 67680 added 12625
    removed 0 moved 51597 kept_moved 0 rewired 122745

Every cell that kept its master also kept its place. The swapped cells grew (OAI22
from 6 sites at xp5 to 10 at x1), and the legalizer moved them by 0.2 um on average
and 6.8 um at most. 122,745 nets lost their wires and were routed
again, with no violation left. On the raised extraction this layout missed setup at SS
by 183.2 ps, with a TNS of -112,519 ps over 3,354 endpoints. The remaps add a stage to
each of 12,625 cells, and x1 inputs load their drivers more than xp5 inputs do.

Repair
------

The first repair round with the flow's plain settings ended at -10.2 ps, a second at
-6.3 ps, and a third changed nothing. The repair stopped because it priced further
steps in area above their gain, not for want of room. A hook of the layout tool's own
that raises its price of setup against area closes it in two rounds::

    round 1: setup -14.0, tns -1798.2, hold 12.9, changed 1313 added 395 removed 0 moved 96 kept_moved 7 rewired 3831
    round 2: setup 10.6, tns 0.0, hold 13.2, changed 11821 added 4501 removed 0 moved 1831 kept_moved 394 rewired 23694

The shift stage then added 64 hold buffers and resized 3 cells. The ECO's layout holds
180,752 cells against run 13's 163,167 (taps and fillers aside).

===========================  =========
change                       cells
===========================  =========
drive swapped                55,055
remapped (instances)         12,625
added by remaps              12,625
resized by repair            13,137
added by repair              4,960
removed                      0
===========================  =========

Cell area rose from 21,124 um2 (run 12's sign-off) to 26,209 um2, the design area
with the macros from 31,182 to 36,242 um2, utilization from 53% to 62%, and wire length from 1,174,783 to 1,273,886 um. The SLVT share rose from
2.9% to 10.1% of the cells (limit 25%), since most of the repair's resizes are
threshold swaps.

Timing before and after
-----------------------

From ``make eco-timing``: each row is one layout session with one corner loaded, on
wires extracted with the given rules. WNS is the worst setup slack, positive where it
is met, and TNS is the total negative setup slack. All figures are in ps.

========================  ======  ======  =======  ========  ==========
layout, rules             mode    corner  WNS      TNS       worst hold
========================  ======  ======  =======  ========  ==========
(a) run 13, kit           func    SS      +35.7    0         +34.9
                          func    FF      +287.7   0         +12.8
                          shift   SS      +736.1   0         +34.9
                          shift   FF      +865.1   0         +12.8
(b) run 13, raised        func    SS      +27.5    0         +35.2
                          func    FF      +285.8   0         +12.9
                          shift   SS      +728.1   0         +35.2
                          shift   FF      +861.7   0         +12.9
after swap, raised        func    SS      -183.2   -112,519  +35.2
                          func    FF      +257.3   0         +7.2
(c) ECO, raised           func    SS      +10.6    0         +35.2
                          func    FF      +271.9   0         +13.2
                          shift   SS      +728.1   0         +35.2
                          shift   FF      +861.7   0         +13.2
========================  ======  ======  =======  ========  ==========

The raised capacitance alone costs run 13 8.2 ps of setup at SS, and it would still
have met timing. The banned cells cost far more than the wires.

Checks
------

``make eco-check`` passes on the ECO's layout::

    PASS banned masters: 0 instances of 0 masters among 721267 in eco_final.def
    PASS banned masters: 0 instances of 0 masters among 180752 in eco_final.v
    PASS macros: 8 of 8 as in the start

``make eco-check-bad`` failed each check as it must: ``banned`` on run 13's DEF and
netlist (67,680 instances of 28 masters), ``macros`` on the ECO's DEF with
``u_preint.u_term1.u_macro`` moved one site east and with it mirrored. ``make
kit-release-bad`` refused all four damaged kits, each with its own message (no Metal 4
in the rules, a short row, no M3 capacitance in ``setRC.tcl``, a LEF macro without its
end).

The sign-off command ran on the ECO's DEF and GDS with ``signoff/srif_eco.toml`` and
``--only slack,electrical,frozen,macros``, two jobs, in 18 minutes::

    PASS  frozen       3 of 3 items passed, 291 s
    PASS  macros       11 of 11 items passed, 1052 s
    PASS  electrical   13 of 13 items passed, 1055 s
    PASS  slack        42 of 42 items passed, 1058 s
    figures: period_ns=1.111 setup_slack_ns=0.022234 hold_slack_ns=0.013073

A second run with ``--only placement,routing,grid,clocks,corners,parasitics``, two
jobs, took 57 minutes, most of it in the routing check::

    PASS  placement    4 of 4 items passed, 64 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 1120 s
    PASS  corners      14 of 14 items passed, 1121 s
    PASS  routing      6 of 6 items passed, 1911 s
    PASS  clocks       22 of 22 items passed, 3416 s
    figures: die_area_um2=59880 core_area_um2=58806 cell_area_um2=26209 wire_length_um=1.2739e+06

The first run's frozen figures were 17,585 cells added, none removed, 76,045 resized (swaps,
remaps and repair), 53,157 moved and 145,279 nets rerouted. Its setup slack (+22.2 ps)
is better than the flow's +10.6 ps on the same rules, as run 13's was (+45.0 against
+35.7).

The equivalence checker proved the ECO's netlist equal to run 13's, with the scan
outputs taken off both and scan held off, in 5 seconds. The same job on a copy with one
remap inverter made a buffer did not pass: after 11 minutes it gave no answer, with a
difference found under a guessed pairing of registers. ``make eco-scan-sim`` shifted all 44
chains of the ECO's netlist correctly (``scan shift: PASS``).

Open
----

- The repair closes setup only with the layout tool's own price setting, which belongs
  in its hook (``tools/hooks/eco_repair.tcl``), and that file is not in the repository
  yet. Without it, ``make eco`` stops for the missing hook.
- The repair moved 401 cells that kept their master, for shorter wires. Only the
  legalizer is held by the locks.
- Not run on the ECO's layout: DRC, LVS, antenna, IR, power, gate-level simulation,
  structure, crossings and the sign-off command's own equivalence checks. Run 13's RTL is older
  than the present RTL, so the ECO's netlist was compared with run 13's netlist, not
  with the RTL.
