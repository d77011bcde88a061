Top: the estimate's clock wire, and M6 over the SRAMs
=====================================================

Two changes aimed at the two faults left by the route of the make build
of ``3354a5e`` and the sign-off dry run before it (``runs/top_signoff.rst``):
the clock tree balanced on an estimate whose clock wire is lighter than
the extracted, and M6 over the west SRAM group, where most of the route's
last violations stood. Both were run by hand in build folders of their
own, from the make build's scan database (``4_scan.odb`` of ``3354a5e``),
with the stage scripts of ``603dc1c``, which holds the changes below
(the trials of other settings changed only those settings).

Wire capacitance, estimate against extraction
----------------------------------------------

``scripts/wire_capacitance.tcl`` lists the wire capacitance of every
clock net and of every twentieth other net, once on the global route's
estimate (the route database of ``8c5f6c9``'s tree) and once on the SPEF
that the sign-off command extracted at SS from the snapshot of that
route's ninth pass; ``scripts/wire_capacitance_ratio.py`` compares them.
The figures come from a first form of the Tcl script, run on the same two
databases, whose output differed only in its number format:

=======  ============  =====  =========  ======  ============
Nets     estimate      nets   sum ratio  median  10th to 90th
         wire (fF)                               percentile
=======  ============  =====  =========  ======  ============
clock    below 1       1,222  0.510      0.349   0.077 to 0.898
clock    1 to 3        710    0.874      0.832   0.620 to 1.187
clock    3 to 10       1,687  1.261      1.289   0.882 to 1.491
clock    10 and more   733    1.364      1.422   1.114 to 1.516
signal   below 1       2,314  0.731      0.686   0.364 to 1.024
signal   1 to 3        434    0.976      0.955   0.698 to 1.204
signal   3 to 10       393    1.086      1.130   0.796 to 1.332
signal   10 and more   931    1.136      1.162   0.837 to 1.427
=======  ============  =====  =========  ======  ============

The estimate gives short nets too much wire (it counts each pin from its
routing cell's centre) and long ones too little, the clock's long nets
most: they run on M4 to M7, and each sink's stack down to M1 and the
neighbours along the way are not in the estimate. The tree's buffers
drive the long nets, so their delays grow with depth, as the clock
arrivals did from the estimate to the extraction (59 ps on average).

The settings now raise the estimate's wire capacitance on M4 to M7 by 1.3
(``estimate_capacitance_scale``, applied in ``read_constraints`` to the
platform's values); extraction does not read it. The committed script,
run again on the same two databases with the factor in place, read the
same extracted figures and these for the estimate:

=======  ============  =========  ======  ============
Nets     estimate      sum ratio  median  10th to 90th
         wire (fF)                        percentile
=======  ============  =========  ======  ============
clock    3 to 10       0.949      0.969   0.651 to 1.144
clock    10 and more   1.052      1.098   0.850 to 1.171
signal   3 to 10       0.987      1.014   0.730 to 1.215
signal   10 and more   0.929      0.964   0.717 to 1.136
=======  ============  =========  ======  ============

The long signal nets are now estimated about 7% heavier than extracted.

Clock tree stage on the heavier estimate
----------------------------------------

``top_cts.tcl`` from the make build's scan database:

=========================================  ==============  ==============
Figure                                     make build of   estimate x 1.3
                                           ``3354a5e``
=========================================  ==============  ==============
register mean arrival after the balance    831.7 ps        925.3 ps
farthest port register from the mean       -14.2 ps        -11.6 ps
after repair: WNS, TNS                     -24.7, -2,637   -23.8, -225
after repair: hold                         +5.6 ps         -3.9 ps
=========================================  ==============  ==============

The first run stopped at the stage's own clock slew check: two clock pins
at 74.2 ps and less, over the limit of 60 ps, below the collector's
result clock gate, after the last split had brought every clock net under
its target. The timing repair had loaded them again. The stage now splits
once more after the repair (``cts_split_repair.txt``: 9 nets, 16
buffers), and the second run passed its checks in 971 s.

Global route: M6 over the SRAMs
-------------------------------

``scripts/spine_cut.tcl`` counts the global route's guides across a
vertical line of the spine, by layer and band. At x = 170 um, over
``u_sram_l2_2``, before the route's repair (``6_0_groute.odb``):

========================  ===============  =================  =================
Guides at x = 170 um      make build of    estimate x 1.3,    estimate x 1.3,
                          ``3354a5e``      M6 over SRAMs      M6 over SRAMs
                                           0.05 (region)      0.25 (region)
========================  ===============  =================  =================
M6 over the SRAMs         1,025            653                703
M6 beside the SRAMs       631              768                770
M4 beside the SRAMs       807              952                933
M2 beside the SRAMs       733              845                793
M6 over the tile rows     0                3                  13
route time                39 min 46 s      51 min 26 s        47 min 30 s
M6 resources (router)     3,725,601        3,643,419          3,570,729
========================  ===============  =================  =================

A region adjustment takes more than its figure: with 0.05 over the SRAMs,
the same share as the rest of M6, M6's resources fell by 82,182, and with
0.25 by 154,872. Either took about a third of the M6 traffic off the west
SRAMs, into M4 and M2 beside them, but not over the tile rows, where M6
stays nearly empty. With 0.30, tried first on the make build's own tree
(lighter estimate), the router's sixteenth pass against overflow ran for
over 50 minutes on one thread and was stopped. A route of
the heavier tree with no region adjustment at all, which would have
separated the two changes, was stopped in its tenth pass against overflow
to free memory for the measurements below, so how much of the shift
comes from the heavier estimate's route and how much from the region is
not known. The settings keep 0.25 (``sram_route_adjustments``).

After the route's repair, on the heavier estimate: WNS -5.5 ps, TNS -7.0
ps, hold +7.5 ps (make build: +15.5 ps, 0, +8.0 ps on the lighter one);
the repair placed 2,474 buffers against slew (982 in the make build) and
255 hold buffers. Register clock arrivals on the route's estimate: mean
919.6 ps, standard deviation 7.3 ps (826.5 ps and 6.5 ps).

Detailed route
--------------

``top_route.tcl`` on that route, 12 threads:

==========  ================  ================  ==========
Pass        estimate x 1.3,   make build of     Time
            M6 0.25 over      ``3354a5e``
            the SRAMs
==========  ================  ================  ==========
0           120,577           79,893            37 min 13 s
1           32,514            31,563            43 min 17 s
2           29,399            29,156            21 min 54 s
3           8,085             10,813            19 min 45 s
4           4,603             \-                10 min 40 s
5           3,166             \-                8 min 30 s
6           2,556             \-                8 min 1 s
7           2,060             \-                8 min 56 s
8           1,801             \-                12 min 42 s
9           1,570             \-                12 min 6 s
==========  ================  ================  ==========

The make build's route was stopped after its fourth pass; the earlier
tree's route of the same floorplan (``8c5f6c9``, ``runs/top_backend.rst``)
stood at 6,876, 5,774, 5,339, 4,831 and 4,637 after passes 4 to 8.

Peak memory was 40.2 GB. The first pass is half as bad again. Of the violations that its report
lists (58,864; the router writes at most 10,000 of a kind), those over the
west SRAMs fell from 3,835 to 2,112, and those in the island rose from
39,088 to 48,324, with M5, M6 and V5 most of the rise: the heavier
estimate's 1,500 more slew buffers and the layers that the timing-aware
route gave the longer nets of the island. The second pass caught up with
the make build's. After the third pass (the router's pass 2) the listed
violations over the west SRAMs are 383 against 5,119 in the make build's
third pass, and the island holds 24,713 against 21,215 of the 26,255 and
26,901 listed (M4 8,435, M2 6,999, M3 3,890): the M6 traffic over the
SRAMs, which kept most of the earlier routes' last violations, no longer
stands in the way, and the window builder's cluster is what is left.

After the fourth pass (the router's pass 3, its first that rips up only
around violations) all 8,085 are listed: 196 over the west SRAMs (4,924
in the make build), 7,204 in the island (5,689), mostly end-of-line
keep-out and shorts on M2 to M4, and 673 east of it (195), of which 523 on
M6 over the east SRAMs. The earlier tree's route brought its island from
about 5,700 to under 700 between its fourth and ninth passes.

After the ninth pass (the router's pass 8) the 1,801 left are 1,157 in
the island (M2 455, M4 307, M3 269), 94 over the west SRAMs and 550 east of
the island, 434 of them on M6, most over ``u_sram_wgt`` (x 500 to 540 um,
y 160 to 180 um), which the weight SRAM's own write bus from the decoder
and the east group's buses to the island cross. The island fell from 7,204
after the fourth pass to 1,865 after the seventh and 1,157 after the
ninth (about 20% a pass at the end), the violations east of it from 573
to 550 over the last two. After the tenth pass 1,570 were left: 966 in
the island, 76 over the west SRAMs and 528 east of the island. The route
was stopped there with the session; its snapshots stay in the by-hand
build folder.

The layout after the fourth pass, from its snapshot by ``picture.tcl``, is
``runs/top_route_603dc1c_pass3.png`` (reduced to 1,000 pixels).

In the global route's database of this build, the squares of 20 um in
the window builder's cluster (x 240 to 420 um, y 80 to 140 um) hold 51 to
62% cell area, of which the window builder's own cells are 16 to 27%;
the island as a whole holds 10,561 um2 of the top's 13,533 um2 of cells
(8,325 um2 after synthesis), 900 um2 of them in 8,824 hold buffers.

Clock arrivals after the route
------------------------------

``scripts/clock_arrivals.tcl`` times every register, SRAM and tile clock
pin at SS, once on the global route's estimate that the tree was
balanced and repaired on (each build with its own stage scripts) and once
on the kit's extraction of the snapshot of the second route pass (pass
1) of the same build; ``scripts/clock_growth.py`` compares them:

============================  =================  =================
Clock pins (13,713)           make build of      estimate x 1.3
                              ``3354a5e``
============================  =================  =================
estimate: mean, deviation     880.8, 17.6 ps     978.5, 18.9 ps
extracted: mean, deviation    941.4, 27.2 ps     979.4, 22.5 ps
growth, all pins              +60.6 (+7.0 to     +0.9 (-39.7 to
                              +95.0) ps          +22.3) ps
``u_window_builder`` (6,491)  +72.5 ps           +7.2 ps
``u_collector`` (3,267)       +61.4 ps           +1.9 ps
``u_decoder`` (1,562)         +25.2 ps           -19.8 ps
top's own registers (1,419)   +52.5 ps           -5.0 ps
SRAM clock pins (9)           +25.7 ps           -15.2 ps
tile clock pins (16)          +34.1 ps           -8.9 ps
============================  =================  =================

With the heavier estimate the extracted arrivals keep the balance that
the tree was built to: the mean moved by 0.9 ps instead of 60.6 ps, and
the extracted spread is 22.5 ps against 27.2 ps. The east SRAMs, whose
early clock made the dry run's worst setup paths, are now 8 to 39 ps
before the registers' mean (``u_sram_l3_1`` at 940.3 ps) instead of 1 to
50 ps (891.8 ps). The decoder, the stream input and the SRAMs near the
west edge are now estimated 15 to 30 ps late, on short nets that the
factor makes too heavy. Timing itself was not read on these snapshots,
whose routes are not finished.
