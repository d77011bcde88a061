make top with the west port fix
===============================

The west port's fix (``c6ecacf``, record "West port holds") changed the
top's RTL, so ``make top`` rebuilt the top from synthesis, with the flow of
``f63215b`` (two-row supply stacks on the M6 grid) and the tile of ``make
tile`` at ``5270f66`` (SIGNOFF PASS, 27 checks, setup +17.9 ps, hold
+6.5 ps). The build folder was empty at the start, so every stage ran.

Synthesis gave 59,347 cells against 58,117 for the RTL before the fix with
the same tools (flops 13,472 against 13,471). Stage times: synthesis 70 s,
placement 235 s, scan 44 s, clock tree 701 s, global route 2,048 s.

=====================================  ===================  ===================
Figure                                 ``c6ecacf``          ``f63215b``
=====================================  ===================  ===================
clock tree, after its repair           -39.7 ps, TNS        -19.8 ps, TNS
                                       -275 ps, hold        -426 ps, hold
                                       -17.6 ps             -4.9 ps
global route                           no overflow,         no overflow,
                                       32 min 15 s          43 min 22 s
global route, before its repair        -93.5 ps, TNS        -74.9 ps, TNS
                                       -20.6 ns, hold       -16.7 ns, hold
                                       -9.0 ps              -8.8 ps
wire length of the global route        2,900,691 um         2,899,238 um
bins outside the macros at 100% or     4,663                \-
more
nets with M6 guides over the SRAM      739, 739 and 707     753, 771 and 617
row across x = 170, 210 and 540 um
(before repair)
=====================================  ===================  ===================

The clock tree stage's worst hold path is new: from ``s_axis_tdata[44]``
through the header decode to ``u_stream_in.ready_q`` at FF, a short path
from a port whose minimum delay is 0 ps into a port register that the tree
reaches late (-17.6 ps). The global route stage's repair handles hold. The
worst setup path after the tree, ``u_collector.result_data[267]_reg`` to
``u_sram_l3_2``, is of a kind seen on earlier builds. The M6 counts come
from ``scripts/spine_cut.tcl`` by hand on ``6_0_groute.odb``. The congestion
map of this global route is ``runs/top_congestion_c6ecacf.png``.

The global route's repair
-------------------------

The repair stage's first pass (2,072 slew buffers, 1,201 resized cells,
371 hold buffers) left setup at -41.9 ps (TNS -3.8 ns, 981 endpoints, most
of them in the window builder's next-window registers) and hold at +2.3 ps;
its second pass brought setup to -18.8 ps on one endpoint
(``u_collector.u_result_gate.icg/ENA``), with 609 resized cells and 16 hold
buffers. The incremental route that follows that pass then stopped the stage
with GRT-0116 (overflow), after the first pass's incremental route had ended
without overflow. The build of ``f63215b`` had stood at +15.3 ps after both
passes.

A first change (``46196f7``) routed the whole design again only when the
incremental route's congestion report was not empty, with that route
allowed to keep overflow. The incremental route writes no such report, so
the stage went on to the detailed route with overflow (GRT-0115 in its log);
the route was stopped in its first minutes. The second change (``a870c60``)
always routed the whole design again after the second pass. That route had
no overflow, but it lost the layer assignment that the incremental routes had
kept for the repaired nets: setup fell to -388.0 ps (TNS -12.3 ns) on the
scan enable tree in the repair session, and the route stage's floor check
stopped at -106.8 ps in func.

``87abc6b`` wrote the first pass's database before the second pass, so
that it could stand if the second pass's incremental route stopped with
GRT-0116. The second pass's repair then stopped twice with EST-0104
("inconsistent parasitics state"), once as written and once with the
parasitics estimated again after the write (``f666e59``). The cause was
not traced; the ``global_connect`` before the write, which the flow
otherwise runs only at the stage's end, is the likely one.
The stage now ends after the first pass (``ef9d819``), and the ECO stage on
the routed database takes the rest. On this build the first pass stood at
-41.9 ps, TNS -3.8 ns (981 endpoints, most in the window builder's
next-window registers), hold +2.3 ps on the route's estimate. Each of these
runs of the repair stage took about 20 to 40 minutes.

The detailed route
------------------

The route stage (12 threads) checked the global route's slack against its
floor and started at 21:53. Its first pass wrote ``drt_iter0.odb`` after 26
minutes at 93,566 violations (97,272 on the build of ``f63215b``, 113,552 on
that of ``c71a47f``), with 2,700,323 um of wire and 1,422,568 vias, at up
to 37.7 GB:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    773      0   1784      0   4240      0   1105      0
   EOL                  0   2339      0    449      0   1547      0   1275      0    498      0     71
   Metal Spacing       77    929      0   1780      0   2050      0   1108      0   3072      0    110
   Short                0   3265    101    642     30   2854    265   1208    344  18034     81   1079
   eolKeepOut           0  11298      0   1499      0   7440      0   7211      0   4055      0    351

The second pass wrote ``drt_iter1.odb`` after 28 minutes at 29,328
violations (33,395 after the second pass of ``c71a47f``'s route, 32,514 of
``603dc1c``'s), at up to 39.8 GB, and the stage was stopped in its third
pass to end the session:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    845      0    768      0    289      0    270      0
   EOL                  0   1071      0    349      0    993      0    170      0    177      0     38
   Metal Spacing       49    461      0   1415      0   1044      0    156      0   1582      0     40
   Short                0   1774     79    634     17   2086     22    219     10   1460     16     95
   eolKeepOut           0   4269      0   1221      0   5158      0    878      0    881      0    126

The route going on in rounds
----------------------------

The stage went on from ``drt_iter1.odb`` in the next session, run by make
with ``ROUTE_FROM`` naming that snapshot, ``ROUTE_ROUNDS="1 2 3 4 5 6 7
8"``, ``ROUTE_UNTIL`` at 00:55 and ``ROUTE_AT_DEADLINE=finish`` (``8fc77ce``:
at the deadline the stage writes its checkpoint and ends as after its last
round, so that make goes on). ``ROUTE_FROM`` was needed because that change
altered the stage's stamp, so the stage would otherwise have started over
from the global route; the snapshot's wires do not depend on the changed
lines, which run only after the rounds. 12 threads, 5,958 s in all, peak
43.2 GB:

=====================  ===============================================  =============
Passes                 Violations after each                            Time (s)
=====================  ===============================================  =============
incremental            28,805                                           864
round 1 (7 passes)     8,146, 5,515, 4,495, 3,809, 3,029, 2,324, 2,131  1,401, then
                                                                        289 to 499
round 2, first five    1,732, 1,469, 1,304, 1,149, 980                  217 to 280
=====================  ===============================================  =============

The deadline stopped the rounds after 13 passes (the equivalent of the
router's pass 14); the stage then checked antennas (none), renamed 74 nets
apart from instances of the same name and placed 2,418,078 fillers.
``scripts/drc_summary.py`` on the last pass's report (980): 212 M2 shorts,
162 M2, 130 M4 and 72 M3 end-of-line keep-out, 52 M4 and 50 M3 shorts, and
36 on M6 in all. The hot spot over the west SRAMs is gone: 22 M6 markers
lie west of x = 240 um, against 1,373 after the round passes of
``c71a47f``'s route, so the supply stacks of ``f63215b`` (two cut rows,
M6 pads on the routing grid) cleared it. 894 of the 980 lie in x 280 to
340 um, y 80 to 120 um, the window builder's cluster (629 in the square x
300 to 320 um, y 100 to 120 um). After the fourth round pass, 3,076 of
3,809 lay there; the nets they name are the window builder's clock-gate
enables (``u_window_builder.g_next[*].u_gate.enable``), repair buffers'
nets and the supply rails.

The ECO stage
-------------

``make top`` then ran the ECO stage (``top_eco.tcl``, both parts, with
``ECO_UNTIL`` at 02:30, ``adf5cc4``) on the route's end. Its swaps and
edits, judged on the layout's own extraction at both corners
(``reports/eco_timing.txt``):

============================  ========  =========  =========  =========  ==========
Step                          Setup     TNS (ps)   Hold SS    Hold FF    Pins over
                              (ps)                 (ps)       (ps)       slew limit
============================  ========  =========  =========  =========  ==========
extracted, before             -90.8     -12,426.5  +11.3      -10.8      229
slew drivers to SLVT (45)     -90.8     -11,909.9  +11.3      -10.8      175
setup round 1 (2,736 cells)   -30.9     -261.3     -1.4       -12.9      179
setup round 2 (26 cells)      -19.1     -23.4      -1.4       -12.9      179
setup rounds 3 and 4 (7)      -19.1     -19.1      -1.4       -12.9      179
hold cells to RVT (644)       -19.1     -19.1      +8.8       -4.9       174
slew buffers (19, unrouted)   -19.1     -19.1      +8.8       -4.9       0
delay cells, 1 round (37)     -19.1     -19.1      +8.8       +5.1       0
============================  ========  =========  =========  =========  ==========

One setup endpoint stayed at -19.1 ps through the last two swap rounds: a
path that Vt swaps alone do not mend. 3,352 cells changed flavour; the
edits touched 112 nets, 56 of which lost their wires.

The ECO's route, its first run on a routed top, did not end:

1. The router's incremental pass stopped after 14 minutes with DRT-1231 on
   ``u_collector.total[8][12]_reg/SE``, a scan-enable pin, as the route
   stage's incremental passes had on earlier routes.
2. ``ECO_PARTS=route`` (``a2610c0``) went on from the edits' database
   (``6_3_eco_edits.odb``) with that pin's net stripped
   (``ROUTE_STRIP_PINS``). The incremental pass raised the count from the
   route's 980 to 10,758 (892 s): 1,609 M6 shorts, 1,377 M4 end-of-line
   keep-out and 1,052 M4 shorts among them, 3,481 in the square x 300 to
   320 um, y 100 to 120 um and nearly all in the window builder's cluster,
   on its clock-gate nets, repair buffers' nets and one of the new slew
   buffers' nets. Why the incremental pass spread so far from the 112
   touched nets was not traced. The repair passes took it to 8,508 (1,493
   s) and 4,359 (534 s); the third stopped 2 min 47 s in with DRT-1231 on
   ``u_window_builder.g_next[141].stored[0]_reg/SE``. The router in its
   single-step mode writes the database only at its end, so the passes
   were lost with the stop.
3. With no time left in the session for another route, the stage ran with
   ``ECO_PARTS=vt`` on the route's end, which changes no wire: the swaps
   alone, whose figures are the table's rows down to the RVT swaps (setup
   -19.1 ps, hold -4.9 ps at FF and 174 pins over the slew limit on the
   ECO's estimate). Finish, GDS and the views then ran on that database.

Two things follow for the route rounds (``route_rounds.tcl``): a pin
without an access point can stop a repair pass, not only the incremental
one, and a stop loses every pass of the run. Neither is mended yet.

Sign-off run
------------

``make signoff-run-top`` (``signoff run signoff/dne_top.toml -j 8``) on
this layout, from 03:00 (the route is not clean, so routing, DRC and LVS
were expected to fail on its violations):

================  ========  =================================================
Check             Verdict   What failed, and the cause
================  ========  =================================================
lock, design,     PASS      gatesim 22 items, equiv and rtl 6 each, bench 14,
structure,                  coverage 3, mutants 2 (survivor 5 as before),
equiv, bench,               crossings with ``scan_in`` listed as a static
coverage,                   crossing
placement,
gatesim,
crossings,
mutants, rtl,
grid, power,
parasitics,
corners,
exceptions,
constrained,
sdc, macros
size              OPEN      54,601 cells against 48,000 (pending row)
lvs               OPEN      115 shorts from the route's violations, among
                            them signal nets shorted to VDD and to VSS; the
                            9 shapes missing from the earlier run's GDS are
                            no longer reported
drc               OPEN      8 of 11 items fail in the deck's 430 sampled
                            windows of 2,146: V5 spacing (1,783 markers) and
                            V7 enclosure by M7 (1,780) at the supply stacks
                            on the spine's M5 straps, at 5.4 um by 3.6 um
                            (the two-cut-row stacks of ``f63215b``, which
                            no earlier sign-off run had judged); M4
                            horizontal spacing (50), M4 bends (14), M4
                            vertical spacing (8), M5 spacing (6), M6 bends
                            (6) and V4 spacing (4) at the route's violations
                            in the window builder's cluster. The earlier
                            run's M2 and M3 corner-to-corner and M6 maximum
                            width markers are not among the failing rules
electrical        OPEN      116 pins over the 320 ps slew limit at SS in each
                            mode (worst 456.8 ps at ``_69107_/A2``), 90 at
                            TT, 147 at FF (worst 432.0 ps at a window
                            builder clock gate's SE pin); the ECO's slew
                            buffers were not routed
slack             FAIL      setup -19.1 ps at SS in func on one endpoint
                            (``u_sram_l3_1`` ``rd_out[98]`` through a BUFx3
                            and a BUFx2 on long wires to
                            ``u_window_builder.current_field[978]_reg/D``);
                            hold -4.9 ps at FF in func and shift (7
                            endpoints, -14.3 ps in all, worst
                            ``g_next[24].stored[11]_reg/QN`` to
                            ``current_field[1723]_reg/SI``); the pending row
                            for hold at TT had nothing left under it
clocks            FAIL      3 of 13,472 clock pins over the 60 ps slew limit
                            at TT (68.4 ps at ``m_axis_tuser_reg/CLK``), in
                            both modes; cause not traced
ir                FAIL      only on the pending row, which had nothing left
                            under it: static drop 1.46% on VDD and 1.13% on
                            VSS against 2%, the M8 straps of ``c71a47f``
                            judged by sign-off for the first time
================  ========  =================================================

The routing check failed 27 of its 31 items on the route's violations
(162 M2, 130 M4 and 72 M3 end-of-line keep-out, 27 V3 and 16 V4 cut
spacing among them, nearly all in the window builder's cluster), levels
and goals passed, and record failed since ``runs/signoff.csv`` holds no
row for the top (no run of the top has been made with ``--record``). The
run ended ``SIGNOFF FAIL dne_top (not signed off): 21 passed; failed:
routing, ir, slack, clocks, record; open: size, drc, lvs, electrical``
after 5,184 s for its longest check (routing).

The pending rows now carry these figures: the rows for ir and for hold at
TT are gone, rows for setup at SS, hold in shift at FF and the clock slew
at TT are new, and so are rows for routing and record.

Flat timing of both levels (``make flat-timing`` on the sign-off run's own
copy of each layout and its SPEF, one corner a session): setup -29.6 ps at
the slow corner, on the path from ``g_spine[0].u_spine.rst_n_reg`` to
``g_tile[15].u_tile/rst_q_reg`` (top into tiles; TNS -130.3 ps), which the
top's own timing with the tile's view does not show as its worst; within
the tiles +17.9 ps, tiles into the top +197.9 ps. Hold at the fast corner
-4.9 ps (the top's own paths above), top into tiles +11.3 ps, within tiles
+6.5 ps.
