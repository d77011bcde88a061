Tile scan-enable and clock slew
===============================

The tile routed from commit ``def3f28`` met setup and hold at sign-off
(setup +14.1 ps at SS, hold +6.4 ps at FF), but missed two slew limits: the
scan-enable pins against Liberty's 320 ps at the fast corner, and the clock
pins against the flow's own 60 ps (``clock_slew_limit``) in the clock check.
Both came from the flow. They were fixed in scan insertion and in the clock
tree stage, and the tile was then built again from its placement
(``4_place.odb`` of ``def3f28``) through scan, clock tree, global and
detailed routing, finish and GDS in a build folder of its own, and signed
off there.

Scan enable
-----------

Sign-off found 14 SE pins over the limit in both modes, all on one net in
lane 3:

::

   lane[3].weights[63]_reg/SE              0.320000    0.327272   -0.007272 (VIOLATED)

Scan insertion hung every SE pin and clock gate test enable (2,430 pins) on
one buffered net and left its fan-out to ``repair_design``. That made a
chain of BUFx24 and BUFx16f repeaters, each driving 43 to 90 SE pins, 33
such nets in all. The worst, ``net5623``, holds 79 pins in a box of 20 x 4
um. Its driver switches in 22 ps, and the edge is spread by the wire (191
resistor segments, 5.1 kOhm in all, 44 of them vias of 17.2 Ohm) into 87 to
105 fF of load, of which 10 fF is wire. The pins' capacitance is highest at
FF, so the far pins read 327 ps there and 309 ps at SS. The global-route
estimate of the same routed database read 204 ps. Over the 33 nets the
extracted slew ran from 0.68 to 1.60 times the estimate, so a slew margin
on the estimate cannot bound them. The 20% margin at clock tree and global
route aimed at 256 ps, which the estimate met.

``flow/scripts/scan.tcl`` now builds the scan-enable tree itself. The SE
pins are halved across the longer side of their box until a group holds at
most 24, each group gets a BUFx8 at its centre, and the buffers are grouped
by eight in the same way. That gives 128 leaf nets of 18 or 19 pins, 16
nets of 8 buffers and 2 buffers under the port buffer, and ``repair_design``
at scan found nothing left to repair (it had added 33 buffers before). The
clock tree stage later moves the 27 clock gates toward their registers, so a
leaf that holds a gate's test enable can span up to 39 x 21 um. The worst
leaf read 48.6 ps at FF on the global-route estimate.

The first build with the tree named each buffer and its output net alike.
odb accepts that, but the written netlist does not: sign-off's Yosys
stopped with ``Cannot add cell `\scan_en_tree_0_0' because a signal with the
same name was already created``, and 146 nets, exactly those of the tree,
had no parasitics. The buffers are now ``scan_en_buffer_LEVEL_INDEX`` and
their nets ``scan_en_buffered_LEVEL_INDEX``, and the build was repeated from
scan insertion.

Clock tree
----------

The clock check on sign-off's extraction of the ``def3f28`` tile:

::

   clock check of dne_tile at the slow corner in func mode, limit 60 ps
     clock pins       3037, worst slew 72.8 ps at clkbuf_4_5_0_lane[1].datapath/pair[0].even_multiplier.stage1_clk/A (BUFx12f_ASAP7_75t_L)
   clock check: FAIL, 52 clock pins over 60 ps

Each lane's ``stage1_clk`` (192 registers) and ``stage2_clk`` (129) gets an
H-tree of four levels over about 28 x 15 um, whose segments are short enough
that only the fourth level is buffered. The root BUFx12f therefore drives
sixteen BUFx12f, at 2.26 fF of input each, and these eight nets hold every
pin over the limit. ``set_max_transition -clock_path`` does not reach the
tree builder, which characterizes its buffers against Liberty's 320 ps, so
the placement estimate right after the tree already read 70.2 ps, and no
stage looked at it. ``configure_cts_characterization -max_slew 60`` gave the
same tree in a trial on the ``def3f28`` scan database.

The tree's inner buffers are now BUFx8 (``clock_tree_buffer`` in
``flow/dne_tile.tcl``, passed as ``-tree_buf``), with 0.82 fF of input, so
the same root reads 40.3 ps on the placement estimate and 44.6 ps extracted.
``flow/scripts/cts.tcl`` now stops when any clock pin reads over
``clock_slew_limit`` on the placement estimate after the tree. Run with
BUFx12f as the tree buffer on the ``def3f28`` scan database, it stopped with:

::

   Error: cts.tcl, 45 clock slew of 70.2 ps on the placement estimate, over the limit of 60 ps

Results
-------

The figures before come from the sign-off run of the ``def3f28`` tile and
the clock check on it, and those after from the sign-off run of the new
build and the clock check on its extraction. Slews are extracted.

=========================================  ======================  ======================
Figure                                     ``def3f28``             with the fixes
=========================================  ======================  ======================
SE pins over 320 ps at FF                  14, worst 327.3 ps      0, worst 45.2 ps
worst SE pin at SS                         309.1 ps                71.1 ps
nets driving the SE pins                   33 of 43 to 90 pins     128 of 18 or 19 pins
clock pins over 60 ps at SS                52, worst 72.8 ps       0, worst 44.6 ps
worst clock pin at FF                      59.1 ps                 37.6 ps
register clock insertion at SS             154.2 to 230.3 ps       153.6 to 219.9 ps
setup, func at SS                          +14.1 ps                +17.9 ps
hold, worst corner (FF)                    +6.4 ps                 +6.5 ps
hold buffers added at the clock tree       1,571                   1,294
placed cells                               25,611                  25,400
cell area                                  3,411 um2               3,382 um2
wire length                                90,835 um               89,133 um
power (workload)                           9.91 mW                 9.49 mW
=========================================  ======================  ======================

Detailed routing ended with no violation and the antenna check found none.
On 4 threads the stages took 30 s (scan), 267 s (clock tree), 972 s (global
route and repair), 3,198 s (detailed route) and 58 s (finish), and the
sign-off run 682 s.

The sign-off run of the new build passed every check but two. electrical
failed only on the two pending rows of the scan-enable slew, under which
nothing fails any more (``nothing fails under the pending row
dne_tile:electrical:slew/func/FF: remove the row``, the same for shift), and
record stayed open, since ``runs/signoff.csv`` has no row for the tile. The
clock check passed in all four sessions, and the floorplan check, the scan
shift through all four chains (2,661 bits) and the SLVT share (6.1%) passed
on the same layout.

Not run: the hand-off views of the new build, flat timing with the top, and
the make targets of the tile, since the build was run stage by stage outside
``build/dne_tile``. The ECO stage (``flow/scripts/eco.tcl``) is no longer
needed for the slew and was not run.

Tile built by make, and its sign-off run
----------------------------------------

``make tile`` was run at commit ``6af7951`` (flow scripts of ``b06a42a``)
in a fresh build folder, from synthesis to the views, on 4 threads. The
stages took 40 s (synthesis), 173 s (placement), 31 s (scan), 232 s (clock
tree), 840 s (global route and repair), 2,950 s (detailed route), 43 s
(finish), 5 s (GDS) and 33 to 36 s for each timing view. Its netlist, DEF
and the four views are byte for byte those of the build above; its SPEF
and GDS differ only in their date stamps. That build now stands in
``build/dne_tile`` with its stamps.

``signoff run signoff/dne_tile.toml -j 6 --record`` on it printed
``SIGNOFF PASS dne_tile: 26 passed`` (excerpt in ``runs/tile_signoff.txt``)
in 942 s. The figures it recorded in ``runs/signoff.csv`` are unchanged
from the run above: setup +17.9 ps, hold +6.5 ps, 21,635 synthesized cells,
cell area 3,381.9 um2, wire length 89,133 um, 9.49 mW. The routed layout is
in ``runs/tile_final.png`` (``make tile-picture``; supply nets hidden).
