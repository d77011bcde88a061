Make top with the stack, cluster and ECO changes
================================================

``make top`` rebuilt the top from synthesis on the RTL of ``c6ecacf`` (the
west port fix, unchanged) and the tile of ``make tile`` at ``5270f66``,
with the flow changes below. The settings file changed, so every stage ran
again. 12 threads for the route, 4 for the other stages.

Changes to the flow
-------------------

``5b0f2bc``, the grid (``flow/scripts/top_pdn.tcl``). The sign-off run of
``c6ecacf``'s layout found 1,783 V5 spacing and 1,780 V7 enclosure markers
at the two-row supply stacks from the M5 straps to M8
(``runs/top_fixed_port.rst``, "Sign-off run"). A dump of the stacks' vias
read from that build's grid showed why: with ``-ongrid {M6 M7}``, pdngen
set the two V5 cuts on adjacent M6 tracks, 32 nm apart (the deck wants
33), and set the M6-to-M7 via 2 nm off the M7-to-M8 via, so that the M7
pad held 9 nm beyond the V7 cuts at one end and 13 at the other (the deck
wants 11 at both; the kit's LEF gives V7 no enclosure rule, so the M7-to-M8
via itself has none). With ``-ongrid {M7}`` alone the V5 cuts stand at the
78 nm cut pitch, 46 nm apart, and each of the 10,020 M7-to-M8 vias of the
new grid shares its centre with the M6-to-M7 via below, whose M7 pad holds
11 nm beyond the V7 cuts at both ends. The M6 pads grow from 118 to 132 nm.

``eaa6773``, placement (``flow/scripts/top_place.tcl``, setting
``place_partial_blockages``). On ``c6ecacf``'s layout every 10 um bin of
the island held 35 to 42% cell area after placement, but x 300 to 370 um,
y 90 to 120 um held 64 to 77% after the clock tree stage (its latency delay
buffers, hold buffers and the window builder's gated branches), and 894 of
the route's 980 violations lay there. A partial blockage of half the sites
there, for the global placer alone and removed before legalisation, left
that region at 17 to 21% after placement and 24 to 54% after the clock
tree; the densest bins after the tree are now 68% (x 250 um, y 100 um) and
65 to 68% (x 370 to 390 um, y 100 um).

``1944824``, the route rounds (``flow/scripts/route_rounds.tcl``): a stop
on DRT-1231 in any pass is caught, the router writes what it holds, the
pin's net loses its wires and the single-step mode starts again. It was
tried first on the routed tile with simulated stops, and it ran on real
stops in this build's ECO route (below).

``d68c2d1``, the route stage (``flow/scripts/top_route.tcl``): without
``ROUTE_FROM``, the router's schedule runs to its pass 2 and the rounds go
on in the same session.

``b890a64`` and ``fe31e28``, the ECO (``flow/scripts/top_eco.tcl``): a
sizing step for setup and a step that resizes the drivers of register
clock pins over 64 ps at SS or FF. The sizing step, run by hand on
``c6ecacf``'s swapped layout with the stage's cells part, resized 6 cells
and took setup from -19.1 to +4.4 ps on the extraction.

Stages
------

=====================================  ===================  ===================
Figure                                 this build           ``c6ecacf``
=====================================  ===================  ===================
synthesis                              59,347 cells, 68 s   59,347 cells
placement                              225 s                235 s
clock tree, after its repair           -22.3 ps, TNS        -39.7 ps, TNS
                                       -578 ps, hold        -275 ps, hold
                                       -7.2 ps; 1,460       -17.6 ps; 1,401
                                       delay buffers        delay buffers
global route                           no overflow,         no overflow,
                                       30 min 51 s          32 min 15 s
global route, before its repair        -85.0 ps, TNS        -93.5 ps, TNS
                                       -23.8 ns, hold       -20.6 ns, hold
                                       -10.8 ps             -9.0 ps
global route, after its repair         -17.0 ps, TNS        -41.9 ps, TNS
                                       -191 ps, hold        -3.8 ns, hold
                                       -6.1 ps              +2.3 ps
wire length of the global route        2,992,104 um         2,900,691 um
bins outside the macros at 100% or     5,604                4,663
more
=====================================  ===================  ===================

The global route's fullest 40 um squares are x 280 to 320 um, y 80 to 160
um (91 to 93% mean usage): the partial blockage moved the window builder's
logic west and east of the region, and the whole island stands saturated on
the congestion map (``build/dne_top/reports/groute_congestion.png``, not
committed).

The detailed route
------------------

The route stage (12 threads, peak 41.0 GB) ran the router's schedule to
its pass 2, then the rounds with ``ROUTE_UNTIL`` at 08:55 and
``ROUTE_AT_DEADLINE=finish``:

=====================  ==================  ===================  ==========
Pass                   Violations          ``c6ecacf``          Time (s)
=====================  ==================  ===================  ==========
schedule pass 0        98,241              93,566               1,527
schedule pass 1        27,891              29,328               1,683
schedule pass 2        24,733              \-                   1,100
rounds' incremental    48,889              28,805               867
round 1, first pass    29,473              8,146                1,466
=====================  ==================  ===================  ==========

The deadline then stopped the rounds; the stage wrote its checkpoint
(``rounds_pass3.odb``) and finished with 29,473 violations standing. Two
things decided this route:

1. The rounds' incremental pass, run in the same session after the
   schedule's last pass, nearly doubled the count (24,733 to 48,889). On
   ``c6ecacf``'s stages the same pass, run in a new session from the
   second pass's snapshot, had lowered it (29,328 to 28,805). Why is not
   traced. On the routed tile, whose sign-off is clean, the same pass read
   from its database left 163 to 315 router violations, all but one of them
   metal spacing on clock nets, which the tile's repair passes did not
   change; on the routed top with the ECO's Vt swaps (``c6ecacf``'s layout),
   run in a session of its own at 4 threads, it stood at 874 after 80% of
   the pass when the kernel stopped it for memory, against the route's 980
   before the swaps, so the swaps did not cause the ECO's spread seen on
   that layout.
2. The partial blockage changed little in the route: 27,891 after pass 1
   against 29,328, and the densest 40 um square of the violations is still
   x 280 to 320 um, y 80 to 120 um (7,196 markers after the incremental
   pass). The window builder's wiring, not its cells' density alone, fills
   the island's tracks: the global route put 5,604 bins at 100% or more.

The ECO stage
-------------

``make top`` went on to the ECO (all three parts, ``ECO_UNTIL`` at 09:30)
on the route's end. Judged on the layout's own extraction at both corners
(``reports/eco_timing.txt``), with 29,473 router violations standing, so
that shorts and detours load the extracted nets:

=============================  ========  =========  =========  =========  ==========
Step                           Setup     TNS (ps)   Hold SS    Hold FF    Pins over
                               (ps)                 (ps)       (ps)       slew limit
=============================  ========  =========  =========  =========  ==========
extracted, before              -179.1    -38,689.7  -19.8      -32.7      358
slew drivers to SLVT (56)      -179.1    -38,444.8  -19.8      -32.7      274
setup rounds 1 to 4 (4,813)    -76.4     -819.9     -23.4      -32.8      276
hold cells to RVT (1,693)      -76.4     -820.0     +8.2       -21.8      275
sizing, 3 rounds (18 resizes)    -21.9     -264.4     +8.2       -21.8      271
clock drivers (9)              -21.9     -264.4     +8.2       -21.8      271
slew buffers (29)              -21.4     -180.5     +8.2       -21.8      2
delay cells, 3 rounds (315)    -23.4     -203.9     +17.8      +3.3       2
=============================  ========  =========  =========  =========  ==========

The sizing step took setup from -76.4 to -21.9 ps. 32 register clock pins
stood over 64 ps at SS or FF, all in the window builder; the clock step
resized 9 drivers (to BUFx16f and BUFx24), which brought their first pins
under the bound, but left 23 pins at 70 to 87 ps on nets whose drivers
were already the largest tried. The edits touched 659 nets, 315 of which
lost their wires.

The ECO's route
---------------

The edits were legalised and given guides by the incremental global route
(``6_3_eco_edits.odb``), and the ECO's route (``route_rounds.tcl``, name
``eco_route``) started the router's single-step mode on them. Its passes
stopped on DRT-1231 (a pin without an access point) four times, each on an
SI or SE pin of a scan flop; each stop was caught, the pin's net lost its
wires and the mode started again, as ``1944824`` intended. The pin
``u_collector.result_data[506]_reg/SI`` stopped it twice, so stripping the
net's wires does not cure such a pin. The stage then failed with DRT-0206
(the router's connectivity check after a pass found broken nets, all of
them nets of the ECO's delay cells, ``eco_hold_net*``); ``route_step``
reports any stop other than DRT-1231 as an error ("route pass stopped"), so
make stopped there and wrote no ``6_3_eco.odb``, finish, GDS or views of
this build. The stops on scan pins next to the ECO's delay cells point at
their legalised places: the delay cells go in beside the flops whose hold
they mend, and the flops' SI and SE pins lose their access points. Neither
cause was traced further in this build.

What this build settled
-----------------------

- The grid of ``5b0f2bc`` was built and its vias were read back (cut
  spacing and shared centres, above); no sign-off DRC has run on it, since
  no finished layout came out of this build.
- The rounds' incremental pass must not run in the schedule's session: the
  next build runs the schedule in a session of its own and the rounds from
  its last snapshot in a second one, as on ``c6ecacf``'s stages.
- The partial blockage does not relieve the island; its wiring demand is
  above its tracks (5,604 bins at 100% or more at global route), which
  calls for a change of floorplan or area there, not of placement density.
- The ECO's sizing and clock-driver steps work on the extraction (setup
  -76.4 to -21.9 ps), but the ECO's route cannot yet take delay cells next
  to scan flops, and a DRT-0206 stop ends the stage.
