Top: the route going on, the ECO stage and the weight SRAM's side
==================================================================

This record follows ``runs/top_route_capacity.rst``. The route of the
stages of ``603dc1c`` (by hand, from the scan database of make top at
``3354a5e``) had stopped with the session at 1,570 violations after its
tenth pass. Here it goes on from that pass's snapshot, its extracted
timing is read, an ECO stage is written and run on it, and the last
violations are traced to one macro's orientation. Every run below was by
hand, each in a build folder of its own, 12 router threads.

The route going on in rounds
----------------------------

``top_route.tcl`` with ``ROUTE_FROM`` set to the tenth pass's snapshot and
``ROUTE_ROUNDS="2 3 4 5 6"`` (``route_rounds.tcl``: the router's
incremental pass, then rounds of seven repair passes at the costs of the
router's passes 10 to 44). The first try stopped after 12 minutes of the
incremental pass with ``DRT-1231`` (``Pin u_collector.total\[9\]\[13\]_reg/SE
does not have access point``), although that scan-enable pin held a
preferred access point in the database and its net was routed. The
closing notes on the kit met the same stop in an ECO route and removed
the net's wires; the route stage now does that for the pins listed in
``ROUTE_STRIP_PINS`` (``f96a6d1``), and the second try passed:

=====================  ========================================  ==============
Passes                 Violations after each                     Time (s)
=====================  ========================================  ==============
incremental            1,711                                     1,031
round 2 (7 passes)     1,242, 1,041, 958, 881, 825, 772, 722     1,438, then
                                                                 283 to 367
round 3 (7)            658, 568, 551, 505, 480, 431, 415         155 to 204
round 4 (7)            412, 394, 387, 385, 381, 365, 360         192 to 241
round 5 (7)            359, 349, 341, 337, 336, 333, 319         242 to 291
round 6, first four    317, 312, 309, 305                        626 to 895
=====================  ========================================  ==============

The first repair pass was slow (24 minutes) while by-hand probes shared
the machine; the later ones took 3 to 6 minutes, and those of round 6,
whose maze search runs 16 passes a window, 10 to 15. The deadline
(``ROUTE_UNTIL``) stopped the route after 33 passes in 3 hours 25 minutes
at 305 violations (peak memory 43.8 GB), and the stage then checked
antennas (none), renamed the colliding nets and placed fill as it does at
its end.

Where the last violations stand
-------------------------------

At the end, 236 of the 305 violations lie in x 500 to 540 um, y 160 to
180 um, on M6 over the weight SRAM's upper half; the next squares hold
19 and 17 (the island cluster) and 9 (just east of the weight SRAM).
``scripts/drc_summary.py`` on the router's report after round 4 (360
violations): 203 M6 shorts, 30 M6 end-of-line keep-out, 20 M6 spacing,
33 M2 shorts and a few dozen others. 264 of the 360 lie in x 500 to 540
um, y 160 to 180 um: on M6 over the upper half of ``u_sram_wgt`` (x
509.08 to 542.33). The island cluster that held 966 after the tenth pass
holds about 60.

The 138 signal nets named in those 264 violations, traced through
buffers to their end cells on the tenth pass's snapshot (a by-hand probe,
not committed): 55 join cells in the island to cells in the channel
between ``u_sram_wgt`` and ``u_sram_l3_0``, 35 join island cells to
``u_sram_wgt``'s own pins, 25 and 11 to ``u_sram_l3_0`` and
``u_sram_l3_1``, 6 to the next channel. At the global route, 902 nets
crossed x = 520 um over the SRAM row on M6: 333 between the island and
that channel, 162 to ``u_sram_wgt``'s pins, 310 to the three layer-three
SRAMs.

The cause is the east group's orientation. The floorplan paired its
SRAMs from the island outward, so ``u_sram_wgt`` (MY) faced
``u_sram_l3_0`` across the channel and turned its pins away from the
island; all its traffic with the island, and that of the cells placed in
its channel, crossed the macro on M6, the only horizontal layer over it.
The west group, with an odd count, has its innermost SRAM facing the
island. The floorplan now turns the innermost SRAM of each group to the
island, pairs the next ones, and turns one left over at the outer end
outward (``9ba99f4``): east of the island ``u_sram_wgt`` R0, ``u_sram_l3_0``
MY and ``u_sram_l3_1`` R0 facing across 20 um, ``u_sram_l3_2`` MY facing
63 um of spine before the core's edge; the west group is unchanged. The
floorplan check asks for the same rule and fails the earlier floorplan
(``u_sram_wgt, next to the island, faces east, away from it``). The new
floorplan has not yet been routed.

Extracted timing of the tenth pass
----------------------------------

The snapshot extracted by the kit's rules as the finish stage does
(``scripts/parasitics_session.tcl`` with ``MEASURE_EXTRACT=1``, slow corner
alone): setup -92.5 ps, TNS -17.5 ns, hold -9.7 ps; 288 pins over the
slew limit. The worst setup paths end at the write data of
``u_sram_l3_1`` and ``u_sram_l3_2``: from ``u_collector.result_data``
registers clocked at 1,009.5 ps (late derate) through a mux and four
buffers, two of them BUFx2 driving 20.7 and 38.5 fF at 135 and 221 ps of
slew, to an SRAM clock pin at 844.2 ps (early derate). The global route
stage's repair had left the same paths at -5.5 ps on its estimate. The
slew misses sit on 61 nets, all driven by that stage's buffers: single
loads 50 to 100 um away from BUFx2 and BUFx3 drivers, and scan-enable and
clock-gate enable nets of 30 to 93 loads from BUFx5 to BUFx24.

The ECO stage (``flow/scripts/top_eco.tcl``)
--------------------------------------------

The estimate of the global route cannot see these misses, so the ECO
reads the layout's own extraction (both corners, one SPEF, as the finish
stage writes it) and works in two parts:

1. Vt swaps. The kit's Vt flavours of a cell differ only in their implant
   layers (the LEFs of BUFx2 in L and SL differ in FOREIGN and in LVTN
   against SLVTN), so a swap keeps every pin and wire and the extraction
   stays true. Drivers of nets over the slew limit go to SLVT, then every
   cell on a setup-failing path, in rounds; then cells on hold-failing
   paths go to RVT one at a time, each kept only where setup neither falls
   below its worst so far nor adds negative slack.
2. Cell edits, which need a route: a buffer on each net still over the
   slew limit (at the midpoint toward up to four loads, or in front of the
   farther half of more), and delay cells in front of endpoints still
   under the hold margin; unchanged cells locked while the new ones are
   legalised, the touched nets' wires removed, the incremental global
   route, and the router's incremental pass and repair rounds.

On the tenth pass's snapshot, with the committed stage (``ECO_PARTS=vt``,
then ``cells`` on its result; both corners):

============================  ========  =========  =========  =========  ==========
Step                          Setup     TNS (ps)   Hold SS    Hold FF    Pins over
                              (ps)                 (ps)       (ps)       slew limit
============================  ========  =========  =========  =========  ==========
extracted, before             -92.5     -17,508.8  -9.7       -22.7      354
slew drivers to SLVT (55)     -92.5     -17,185.2  -9.7       -22.7      244
setup round 1 (4,259 cells)   -7.9      -14.5      -36.6      -34.6      286
setup round 2 (9 cells)       +5.1      0          -36.6      -34.6      286
hold cells to RVT (543)       +5.2      0          +10.6      -15.9      290
slew buffers (36, unrouted)   +5.2      0          +10.6      -15.9      0
delay cells, 3 rounds (60)    +5.2      0          +10.6      +5.0       0
============================  ========  =========  =========  =========  ==========

The Vt part took 12 minutes (most of it the hold loop), the cell edits 6
to 8 minutes; 175 nets were touched and 79 of them lost their wires (the
others are new). The last two rows are judged without wires on the new
nets and with the old nets' extracted networks, so they are estimates;
their route was not run here, since the route above held the machine's
memory. 4,803 cells changed flavour, a few per cent of the top's cells
(the SLVT share is checked at sign-off).

make runs the stage between the route and finish (``6_3_eco.odb``, which
finish reads through ``FINISH_FROM``).

On the route's end (305 violations), the Vt part alone (``ECO_PARTS=vt``,
685 s, 8.0 GB), so that the wires stay as routed:

============================  ========  =========  =========  =========  ==========
Step                          Setup     TNS (ps)   Hold SS    Hold FF    Pins over
                              (ps)                 (ps)       (ps)       slew limit
============================  ========  =========  =========  =========  ==========
extracted, before             -115.5    -18,772.7  -9.0       -22.2      431
slew drivers to SLVT (68)     -115.5    -18,215.7  -9.0       -22.2      305
setup round 1 (4,316 cells)   -7.8      -14.5      -36.6      -34.0      355
setup round 2 (23 cells)      +4.7      0          -36.6      -34.0      355
hold cells to RVT (529)       +4.7      0          +11.9      -15.3      359
============================  ========  =========  =========  =========  ==========

4,873 cells changed flavour. The finish stage then read the ECO's database
(``FINISH_FROM``), extracted it again and reported setup +4.73 ps, TNS 0
and hold +11.93 ps at SS (its own session, slow corner), the same as the
ECO's last row; finish took 168 s, the GDS 62 s and the picture 12 s.
The layout picture is ``runs/top_route_c5_eco.png``.

A route stage that goes on after a stop
---------------------------------------

Ten passes of the top's route took three hours, and a session ends at
eight, so a whole ``make top`` cannot end in one session from an empty
folder. The route stage now keeps its snapshots with a copy of its stamp
(``route_snapshots/inputs.sha``); run again on the same inputs it reads
the latest snapshot, of a pass of the router's schedule or a checkpoint of
its own rounds, and goes on in rounds from the one after it; on other
inputs it starts over. ``ROUTE_UNTIL`` stops the rounds ahead of a pass
that would end after it, writes a checkpoint and fails the stage, to go
on in the next run. Only the choice of the snapshot and of the rounds was
tried, by a by-hand Tcl test of ``rounds_after`` and
``latest_route_snapshot`` (not committed), which also saw it stop on a
snapshot name it cannot read; a resumed make route has not run yet.

The tile built again
--------------------

Since ``setup.tcl`` changed in ``603dc1c``, the tile's stamps were stale,
and ``make tile`` rebuilt it (tile flow as in ``ea16829``; synthesis 18 s,
placement 63 s, clock tree 105 s, global route 441 s, detailed route
1,699 s, on 4 threads beside the top's route). The build is not byte for
byte the earlier one: its sign-off run (``signoff run
signoff/dne_tile.toml -j 4``) printed ``SIGNOFF PASS dne_tile: 27 passed``
with setup +17.4 ps, hold +6.1 ps, 3,381.6 um2 of cells and 89,059 um of
wire, against +17.9 ps, +6.5 ps, 3,381.9 um2 and 89,133 um before. Its
flow scripts are functionally those of the earlier build (the changes
since touch only the top); the cause of the difference was not traced.

Sign-off run
------------

``signoff run signoff/dne_top.toml -j 8`` on the route's end with the
ECO's Vt part (finish, extraction and GDS as above; run from a worktree of
``ea16829`` whose build folder holds that layout, so the lock check was
not applicable). The route is not clean, so routing, DRC and LVS are
expected to fail on its 305 violations; the rest judges the layout as it
stands.

================  ========  =================================================
Check             Verdict   What failed, and the cause
================  ========  =================================================
design, bench,    PASS      gatesim, equiv and rtl pass on the ECO's netlist
coverage,                   (20, 6 and 6 items)
mutants,
gatesim, equiv,
rtl, structure,
placement, grid,
macros,
parasitics,
corners, sdc,
constrained,
exceptions,
clocks, power
size              OPEN      53,424 cells against 48,000 (pending row)
crossings         FAIL      16 paths from ``scan_in`` to the tiles'
                            ``scan_in`` pins in func mode, taken for an
                            asynchronous input since the SDC makes their
                            setup paths false there; listed as a static
                            crossing with its reason (``ba1d649``), after
                            which ``--only crossings`` passed
slack             FAIL      setup met in every mode and corner; hold -15.3
                            ps at FF (11 of 34,910 endpoints, -67.0 ps in
                            all) and -1.5 ps at TT (one), worst
                            ``u_collector.landing_data[19]_reg`` to
                            ``result_data[19]_reg``
electrical        FAIL      265 pins over the 320 ps slew limit at SS (worst
                            451.4 ps at ``place44970/A``), 165 at TT, 283 at
                            FF
drc               FAIL      2 of 19 items: in the deck's 430 sampled windows
                            of 2,146, M3 and M2 corner-to-corner spacing
                            (8,887 and 1,614 markers, in the window builder's
                            cluster, x 298 to 310 um, y 100 to 107 um), M6
                            maximum width (736, along y 104.76 um at the M5
                            straps' 5.4 um pitch), bends and spacing on M4
                            and M6 at the route's shorts, and 9 database
                            shapes on M2 missing from the GDS; the first
                            three not traced
lvs               FAIL      37 shorts (the route's violations, two of them to
                            VDD or VSS) and the same 9 missing shapes
ir                FAIL      static drop 2.55% on VDD at ``g_tile[8]`` (the
                            south row's west end) and 2.11% on VSS, against
                            2%, fed over the 34 M9 pin shapes of each supply;
                            the top's first measured drop
================  ========  =================================================

The routing, levels, goals and record checks had not ended when this
record was written (the routing check took 27 minutes of the earlier
run); their verdicts are not given here.

Pending rows stand for the failing items of slack (``hold/func/FF`` and
``hold/func/TT``) and electrical (``slew/*/SS``, ``slew/*/TT`` and
``slew/*/FF``, since the figures above are per corner), and for drc, lvs and
ir, with these figures. The clocks check passed all ten of its items (the built tree, its edges
and the port registers near the mean arrival), where the earlier tree's
run had failed on 108 of 232 port registers beyond the bound and 15 clock
pins over the slew limit. The two misses
left beside the route are the ones the ECO's second part aims at (slew
buffers and delay cells), which has not been routed here. The project's
SLVT share on this layout (``scripts/vt_share.tcl``): 7.3% of 85,545 cells
(LVT 39.0%, RVT 53.7%), under the 25% limit.

make top with the new floorplan
-------------------------------

``make top-groute`` at ``ea16829`` (the floorplan of ``9ba99f4``) rebuilt
the top from synthesis, beside the route above; synthesis gave the same
netlist byte for byte. Stage times: placement 589 s, scan 79 s, clock tree
1,339 s, global route 2,745 s (the router's own figure 42 min 54 s, ten
extra passes against overflow, none left).

=====================================  ===================  ===================
Figure                                 make top at          603dc1c stages by
                                       ``ea16829``          hand (pairs from
                                                            the island)
=====================================  ===================  ===================
clock tree, after its repair           -19.8 ps, TNS        -23.8 ps, TNS
                                       -426 ps, hold        -225 ps, hold
                                       -4.9 ps              -3.9 ps
global route, before its repair        -67.1 ps, TNS        -112.4 ps, TNS
                                       -18.2 ns, hold       -28.7 ns, hold
                                       -9.4 ps              -9.4 ps
wire length of the global route        2,916,073 um         2,971,958 um
bins outside the macros at 100% or     5,304                5,472
more
register clock arrivals (SS, route     mean 944.0 ps,       \-
estimate)                              deviation 7.1 ps
M6 guides over the SRAM row across     647                  902
x = 520 um (over ``u_sram_wgt``)
of which to ``u_sram_wgt``'s pins      0                    162
=====================================  ===================  ===================

After the global route stage's repair (1,620 s; 2,194 buffers against
slew, 235 against hold), the make build stood at setup +15.1 ps, TNS 0
and hold +8.0 ps on the route's estimate, where the stages of ``603dc1c``
by hand had stood at -5.5 ps, -7 ps and +7.5 ps. Its detailed route has
not been started: the route above and the sign-off run below held the
machine's memory.

The M6 count comes from the by-hand probe above on each build's global
route database (before repair). The rest of the M6 traffic over the
weight SRAM is the layer-three group's: 365 nets to its three SRAMs' pins
and 234 to cells in the channel between ``u_sram_l3_0`` and
``u_sram_l3_1``.
