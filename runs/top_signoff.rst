Top after the route: finish, GDS and the first sign-off run
============================================================

The top has not yet been routed without violations, so the stages after
the route were first run on the snapshot of the ninth pass of the split
tree's route (4,637 violations, ``runs/top_backend.rst``, "Detailed route
of the split tree"). The stages were those of the flow, run by hand
outside ``make`` in a build folder of their own: fill and the routed
checkpoint as the route stage writes them, ``finish.tcl``, ``stream.py``
and the layout picture, then the sign-off command over every check with
its own ``--out``. Every figure below comes from that database, whose
route is dirty, so it shows what the stages and checks do with a routed
top and what is left, not a result.

Going on from a snapshot in rounds (commit ``d4b233f``)
-------------------------------------------------------

The router's own schedule starts at its first pass, and on a routed
database spends three passes in its incremental mode and six more at
costs already run before it reaches new ones. ``route_rounds.tcl``
starts the router in its single-step mode and runs passes of its own: the
incremental pass first, then rounds of seven repair passes (violations
ripped up and rerouted in windows of seven global-route cells, the grid
shifted a cell a pass) at costs that rise from round to round. A first
trial with a repair pass first ended at once with none: the router holds
no violations of a database it has just read, so a repair pass finds
nothing to work on.

=====================  ==========  ===========  ===============
Pass (12 threads)      Violations  Time         Memory
=====================  ==========  ===========  ===============
incremental            4,720       21 min 23 s  40.3 GB at peak
round 2, offset 0      4,249 at    23 min 17 s  42.9 GB
                       80%, when   (stopped)
                       stopped
=====================  ==========  ===========  ===============

The repair pass used about 10 GB more than the passes of the same kind in
the router's own schedule (30 to 33 GB), which left no room on the
machine for the sign-off run below, so the route was stopped. The
single-step mode writes the database only at its end, so the stop lost
these passes.

Finish, GDS and extraction
--------------------------

=====================  ===========  ==========
Stage                  Time         Peak memory
=====================  ===========  ==========
fill, routed database  36 s         2.8 GB
finish and extraction  242 s        3.6 GB
GDS                    43 s (86 s   2.4 GB
                       with the
                       check)
layout picture         15 s         2.1 GB
=====================  ===========  ==========

Reading the extracted top stopped at 1,000 warnings ``pin tile_clock_60:18
not found``: the clock trunk names each tap buffer and the net it drives
alike, and the SPEF reader takes the node ``tile_clock_60:18`` for a pin of
the instance. The nets' parasitics were lost, and the SRAM clock pins were
timed about 140 ps early. The route stage now renames such nets before it
writes the routed database (``net_names.tcl``, 74 nets here), after which
no warning is left.

With the parasitics whole, the extracted top misses setup by 155.0 ps (844
endpoints, TNS -31.9 ns) and hold by 47.0 ps at SS:

================================  =========  ==========
Setup endpoints that miss         Endpoints  TNS (ns)
================================  =========  ==========
``u_sram_l3_2`` write data        233        -12.36
``u_sram_l3_1`` write data        229        -12.24
``act_data`` registers            121        -2.81
``u_sram_l3_0``                   68         -1.51
``u_window_builder``              109        -1.44
other                             86         -1.55
================================  =========  ==========

The worst path runs from ``u_collector.result_data[20]_reg`` to
``u_sram_l3_1`` write data; its launch clock arrives at 971.7 ps and the
SRAM's at 787.0 ps (derated). Hold misses are in the collector's
``landing_data`` to ``result_data`` transfers (34 of 37 at SS).

Clock arrivals after the route
------------------------------

The same clock pins were timed on the global route's estimate (the
database the detailed route started from) and on the extracted layout,
each at SS with derates, outside the flow:

=============================  ==========  =============  ===============
Sinks                          Registers   Mean growth    Range
=============================  ==========  =============  ===============
``u_window_builder``           6,491       +70.7 ps       +31.8 to +94.5
``u_collector``                3,267       +57.6 ps       +11.1 to +100.4
``act_data`` registers         1,024       +57.8 ps       +44.6 to +72.6
``u_decoder``                  1,562       +24.6 ps       +15.3 to +71.2
``u_sram_l3_*`` clock pins     3           +4.3 to +8.4   \-
tile clock pins                16          +3.8 to +66.0  \-
all registers                  13,688      +59.3 ps       +9.8 to +100.4
=============================  ==========  =============  ===============

The register arrivals went from a mean of 884.9 ps (standard deviation
16.8 ps) to 944.1 ps (26.4 ps). Stage by stage the growth is small: over
4,134 clock buffers the cell delay grew by 1.2 ps on average, and over
17,846 driver-to-load arcs the wire delay by 0.3 ps (13.0 ps at most, on
``clknet_2_1_0_u_collector.result_clk``). The real wires load each buffer a
little more than the estimate did, and the tree is deep: the worst path's
clock passes 30 buffers from the port to the collector's registers, half
of them on the trunk, whose segments the slew split cut in two. The
growth therefore adds up with depth, and it is largest below the island's
clock gates and smallest at the east SRAMs.
The tree was balanced on the estimate, so the late collector registers
and the early ``u_sram_l3`` clock pins make the worst setup paths. The
changes left are a shallower tree (fewer stages on the trunk), an
estimate of the clock wires closer to the extraction while the tree is
balanced, or a clock balance after the route on the extracted layout.

Sign-off run
------------

``signoff run signoff/dne_top.toml -j 8`` on this database took 89 minutes
(the routing check's last 27 of them) and ended ``SIGNOFF FAIL dne_top (not
signed off): 16 passed``. What each check found:

================  ========  =================================================
Check             Verdict   What failed, and the cause
================  ========  =================================================
design, bench,    PASS
coverage,
mutants,
structure,
crossings,
placement,
macros, grid,
parasitics,
corners, sdc,
constrained,
exceptions,
levels, goals
size              OPEN      53,424 cells against 48,000 (pending row)
gatesim           ERROR     the netlists lack the RTL's ports
                            ``s_axis_tdata``, ``m_axis_tdata``, ``scan_in``
                            and ``scan_out``: the top's synthesis split its
                            ports into bits; fixed in ``3577667``
power, ir         ERROR     the same missing ports
equiv             FAIL      the tiles' ``scan_in[0]`` differ from the
                            synthesized netlist: half of the top's scan
                            flops stood ahead of each tile; fixed in
                            ``a7f062b``
rtl               FAIL      200 RTL registers and 148 netlist registers
                            without a partner, 5,138 registers and 1,916
                            macro inputs not proved, all from the tiles'
                            ``scan_in[0]`` as in equiv (below)
lvs               FAIL      the south row of tiles one tile height too low
                            in the GDS; fixed in ``ee2df58``; run again on
                            the corrected GDS, 6 of 7 items pass and 120
                            groups of shorted nets remain from the route
drc               FAIL      the same misplaced tiles, and on 504 sampled
                            windows M6 maximum width (844), M4 to M7
                            spacing and bends, at the route's shorts
electrical        FAIL      611 pins over the 320 ps slew limit at SS, worst
                            438 ps at the window builder's clock gates'
                            scan enable
slack             FAIL      setup -155.0 ps at SS (844 endpoints), hold
                            -47.0 ps at SS, -39.9 ps at FF (429 endpoints)
clocks            FAIL      108 of 232 port registers beyond 47.15 ps of the
                            mean arrival (worst 55.3 ps), 15 clock pins over
                            60 ps at the typical corner (worst 76.2 ps in
                            the window builder)
routing           FAIL      34 of 38 rule items: the route's own violations
                            (cut shorts on V2 to V6, cut spacing on V3 to
                            V6, end-of-line keep-out on M2 to M5 and more)
record            ERROR     ``runs/signoff.csv`` has no row for ``dne_top``;
                            a run with ``--record`` belongs to a clean
                            database
================  ========  =================================================

The lock check was not applicable in that folder (N/A), nor were
antenna (the kit has no antenna rules), frozen, rebuilt and faults, and no
check was waived. The DRC deck ran on 504 of the die's 2,516 windows, a
sample that the command draws.

The ``rtl`` failure was traced in separate runs of the check (``--only
rtl``, each on a floorplan database of the netlist named): the
synthesized netlist of the current flow passes with 13,529 registers
proved, and so does the final netlist of this run once the tiles'
``scan_in`` pins are held at 0 in a scratch configuration, while the
synthesized netlist with only the 16 ``scan_in[0]`` connections moved as
the earlier stitching moved them fails with exactly the 5,138 registers
above. The check reads the RTL twice, as written and after Yosys's coarse
synthesis, and reports the first reading when any point really differs;
in that reading the arrays that synthesis widened before mapping
(``u_window_builder.row_first``, ``plane_base``, ``row_address``) have no
partner, and everything behind them is left unmatched. With the tiles'
``scan_in`` on the RTL's path (``a7f062b``) nothing differs, and the check
uses the second reading.


Logic checks on the fixed flow
------------------------------

``make top`` at ``3354a5e`` rebuilt the top from synthesis with the fixes
above. On its clock-tree database (``5_cts.odb``, with the nets that clash
with instance names renamed as the route stage renames them; Yosys refused
the database without the rename, since ``clock_trunk_0`` names both a cell
and a net), the three logic checks ran with ``--only`` and their own
``--out``:

=========  =========  ============================================
Check      Verdict    Items
=========  =========  ============================================
gatesim    PASS       20 of 20 (334 s)
equiv      PASS       6 of 6 (35 s), scan_en and test_mode held at 0
rtl        PASS       6 of 6 (517 s)
=========  =========  ============================================

The clock tree stage of that build ended at WNS -24.7 ps, TNS -2,637 ps
and hold +5.6 ps on the placement estimate (-128.2 ps, -54,523 ps and
-74.2 ps before its repair). An earlier start of the same build, before
the false setup path from ``scan_in``, had read -201.0 ps from
``scan_in[7]`` through seven buffers to tile 7, 380 ps of input budget and
650 um of wire, and was stopped.

Make build of the fixed flow (commit ``3354a5e``)
-------------------------------------------------

``make top`` from synthesis, on the tile of ``f330bb6``:

==================  ===========  =============================================
Stage               Time         Result
==================  ===========  =============================================
synthesis           108 s        bus ports, same cell count as before
floorplan to PDN    15 s
placement           397 s        68,871 cells (SLVT 0.1%), WNS -304.8 ps
                                 before the scan stage's repair
scan                57 s         16 chains of 3,244 or 3,245, no top flop
                                 ahead of a tile
clock tree          966 s        WNS -24.7 ps, TNS -2,637 ps, hold +5.6 ps
global route        2,509 s      no overflow, 32,614 gcells outside the
                                 macros at 90% or more; WNS -46.6 ps before
                                 repair; register clock arrivals 826.5 ps
                                 mean, 6.5 ps standard deviation
repair              763 s        WNS +15.5 ps, TNS 0, hold +8.0 ps
detailed route      27, 32, 21   79,893, 31,563, 29,156 and 10,813 violations
                    and 22 min   after the first four passes (12 threads, peak
                                 40.2 GB)
==================  ===========  =============================================

The counts and their classes (M6 shorts, end-of-line keep-out on M2)
follow the route of the same floorplan before the fixes (80,252, 30,868,
28,107 and 9,703), and after the first pass the densest squares are the
window builder's cluster (x 280 to 340 um, y 80 to 140 um). The route was
still running in its fifth pass when the session ended, which stops it;
its snapshots stay in the build folder.
