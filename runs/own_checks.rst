Own sign-off checks
===================

Brookite-DNE is signed off level by level with the ``signoff`` command. The
targets that the command does not measure are held by the project's own
scripts, which ``make signoff`` runs after both levels' sign-off runs
(``flow/signoff.mk``). Each script reads sign-off's own copy of a level's
final layout (``build/signoff/LEVEL/layout``) and the parasitics that
sign-off extracted for the corner (``build/signoff/LEVEL/parasitics``), so it
judges the database that the command judged, ECOs included. Every script
exits non-zero on a miss and on any input that it cannot read, and each
leaves one line in ``build/signoff/own_checks.txt``.

=============================  ===============================  =====================================
Script                         Target                           Read
=============================  ===============================  =====================================
``flat_timing.tcl`` (sta)      setup at SS, hold at SS and FF   top and tile netlists, top SPEF, one
                               across the two levels            tile SPEF per copy (``-path``)
``clock_check.tcl``            clock slew at every clock pin    final layout and SPEF, one corner and
                               at most ``clock_slew_limit``     mode a session
                               (60 ps), skew and insertion
``vt_share.tcl``               SLVT at most 25% of the          final layout of one level
                               standard cells of a level
``top_floorplan_check.tcl``    tile rows, channels, SRAM        final layout of the top
                               pairs, pins, layers, chains
``floorplan_check.tcl``        tile outline, utilization,       floorplan, placement and final
                               pins, layers, chains             layout of the tile
``scan_shift.sh``              shift through every chain        final netlists
``scan_in_paths.py``           scan_in reaches only the tiles'  final netlists of both levels
                               first scan flops' SI, whose
                               scan enables come from scan_en
                               (the proof for the false setup
                               path from scan_in in func mode)
``latency_check.sh``           22 cycles per voxel              RTL
``four_state_check.sh``        no unknown control output        RTL
=============================  ===============================  =====================================

Databases
---------

The routed tile is the copy of the first routed layout, with sign-off's own
copy of it and sign-off's SS and FF extraction (25,516 standard cells, setup
-32.9 ps at SS). No final top exists yet. The top scripts were developed on a
copy of the placed top (``4_place.odb``) and on a development database made
from it in a scratch session outside the flow, with a stock clock tree
(``clock_tree_synthesis`` with the flow's buffers, no timing repair) and a
netlist and SPEF written from ``estimate_parasitics -placement``. The chain
trace of the top floorplan check was also run on a scan-inserted copy of the
placed top from a development run of the top's scan stage. Every top figure
below comes from those development databases, whose clock tree is not the
project's, so the figures test the scripts and say nothing about the design.

Results
-------

=====================================  =============================  ======================================
Check                                  Database                       Result
=====================================  =============================  ======================================
vt share, tile                         routed tile                    pass, SLVT 4.8% of 25,516 cells
vt share, top                          development top                pass, SLVT 1.1% of 72,007 cells
floorplan check, tile                  routed tile, with the current  pass
                                       build's floorplan and
                                       placement
clock check, tile, SS, func and shift  routed tile                    fail, 48 pins over 60 ps, worst 73.8 ps
clock check, tile, FF, func and shift  routed tile                    fail, 2 pins at 60.9 ps
top floorplan check                    placed top                     fail, 12,423 flops not scanned
top floorplan check                    scan-inserted top              pass, 16 chains of 776 or 777 top
                                                                      flops and the four chains of tile k
clock check, top, SS and FF            development top                fail, 304 pins over at SS, 215 at FF
flat timing, SS                        development top and tiles      fail, setup -380.3 ps, hold -227.7 ps
flat timing, FF                        development top and tiles      fail, hold -165.2 ps
=====================================  =============================  ======================================

The tile's clock tree misses the flow's own limit on the extracted layout.
Each multiplier stage clock in a lane (``stage1_clk``, ``stage2_clk``) has a
second level in which one BUFx12f drives sixteen BUFx12f across the lane,
and the wire spreads the edge at the far inputs:

::

   clock check of dne_tile at the slow corner in func mode, limit 60 ps
     clock pins       3037, worst slew 73.8 ps at clkbuf_4_5_0_lane[1].datapath/pair[0].even_multiplier.stage1_clk/A (BUFx12f_ASAP7_75t_L)
     register clock pins 2403, insertion delay 154.8 to 231.0 ps, late arrivals 44.9 ps apart
     clock skew       179.8 ps for setup, 95.5 ps for hold (report_clock_skew, uncertainty included)
   clock check: FAIL, 48 clock pins over 60 ps

Sign-off's own clock check reads register clock pins at the typical corner
only, and its slew check holds clock pins to the Liberty limit (320 ps), so
neither sees these pins. The tree was built to 60 ps on the placement
estimate, which read these nets faster than the extraction does.

In shift mode OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1, so 2,394 of the tile's 2,403 register clock pins get no
insertion delay in that mode. Their slews are still computed, and the check
says how many sinks it left out of the latency figures.

The flat run splits the worst paths into four groups. On the development top
they read as follows:

==========================  ============  ============  ============
Group                       Setup, SS     Hold, SS      Hold, FF
==========================  ============  ============  ============
all paths                   -380.3        -227.7        -165.2
top into tiles              -325.6        +19.5         -34.3
tiles into top              -380.3        -18.8         -24.4
within tiles                -32.9         +15.4         -9.4
==========================  ============  ============  ============

Setup within the tiles equals the tile's own -32.9 ps. Hold within the tiles
reads 10 to 15 ps worse than the tile alone (+25.8 ps at SS, +5.6 ps at FF),
because the development tree brings the clock to the tile pins with a slew
of up to 397 ps, which spreads the tile's own tree. The run with
``SKIP_TOP_SPEF=1``, in which the top's nets carry no parasitics, gives
+5.6 ps within the tiles at FF, the tile's own figure. These figures belong
to the development tree and are not the design's.

Findings while the scripts were written
---------------------------------------

A net that crosses into a tile has two parts, one in the top's SPEF and one
in the tile's. OpenSTA adds a ``read_spef -path`` part to the net that it
joins, but a top-level read replaces the whole net. The first version read
the top SPEF again after the SDC and left 10,249 drivers partly annotated.
The script now reads the top first, then every tile copy, and times nothing
before the SDC has set the port loads. With that order every loaded driver of
the development top and the 16 tiles is annotated.

Sign-off's copy of the tile layout holds plain slashes in the names of the
modules that synthesis kept, and its SPEF declares ``|`` as the divider. Read
with the default divider, 240 clock-tree drivers came out unannotated. The
clock check now reads the divider from the SPEF, as sign-off does, and the
flow's own ``6_final.odb`` read with the same SPEF fails with those 240
drivers.

Failing cases
-------------

=============================  ============================================  ==========================================
Script                         Bad input                                     Output
=============================  ============================================  ==========================================
flat timing                    tile SPEF path that does not exist            ``FAIL, .../none.spef is missing``
flat timing                    tile SPEF cut after half its D_NETs (FF)      ``210737 drivers without full parasitics``
flat timing                    ``SKIP_TOP_SPEF=1`` (FF)                      ``83047 drivers without full parasitics``,
                                                                             and the warning lines
clock check                    SPEF path that does not exist                 ``FAIL, .../none.spef is missing``
clock check                    the flow's ``6_final.odb`` with sign-off's    ``240 drivers without full parasitics``
                               SPEF
clock check                    routed tile (a real miss)                     ``48 clock pins over 60 ps``
scan_in paths                  final top of the earlier stitching, with      ``FAIL, 16 problems``, e.g. ``top
                               half of the top's flops ahead of each tile    scan_in[10] reaches 1 pins, e.g.
                                                                             ['act_data[735]_reg/SI'], not one tile
                                                                             scan_in[0]``; on the restitched top of
                                                                             ``a7f062b`` (scan stage) it passes
vt share                       tile with every third LVT and RVT cell        ``SLVT is 36.5 % of 25516 cells``
                               swapped to SLVT (8,098 cells)
vt share                       tile layout given as the top                  ``holds dne_tile, not dne_top``
top floorplan check            tile 3 moved 6.48 um east, ``u_sram_l3_1``    ``g_tile[3] is 10.80 um from g_tile[2]``,
                               turned from MY to R0                          ``u_sram_l3_1 faces the back of
                                                                             u_sram_l3_0``, overlaps
``flow/signoff.mk``            top checks with no final top                  ``FAIL vt-share-top: ... final.odb is
                                                                             missing``, and the summary lists every
                                                                             check that left no verdict as
                                                                             ``did not run``
=============================  ============================================  ==========================================

Run times
---------

Flat timing at 480,263 cells (16 x 25,516 + 72,007) took 538 s at SS and
469 s at FF on four threads each, with both corners running at once, and
5.8 GB each. The SPEF reads took about 2.5 minutes and the first timing
about 2.5 minutes. A clock check session took 30 to 45 s on the tile and
75 to 110 s on the top, and the vt share and the floorplan checks a few
seconds each.

Not run
-------

``make signoff`` was not run end to end, since the top has no final layout
yet, and neither were the ``signoff-run-*`` targets. The scan shift of the
top follows the arguments of the generalised ``scan_shift.sh`` (top netlist,
top chain report, tile netlist) and has not run. ``latency_check.sh`` and
``four_state_check.sh`` were not rerun here. The routing-layer part of the top
floorplan check was run only on the routed tile, with M4 and then M5 as the
top signal layer (4,613 shapes on M5 found, then none), since no routed top
exists. The flat and top clock figures rest on the development top and on the
SRAMs' typical view.
