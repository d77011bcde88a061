Top: the M8 mesh, the drop at the tiles, and the ECO's extraction
=================================================================

This record follows ``runs/top_eco.rst``, whose sign-off run on the route
after 33 more passes (with the ECO's Vt swaps) failed, among other checks,
the deck on M6.W.2 and the static IR drop. Both came from the M8 straps of
the top's mesh; the mesh was changed before the top's route on the new
floorplan went further, and make top was started again from synthesis.

What the sign-off run showed
----------------------------

M6.W.2 (M6 at most 0.64 um tall): 736 markers, spread over the whole die at
the M5 straps' pitch, each 1.536 um tall, at the y of the M8 straps
(for example x 299.6 to 315.9 um along y 104.0 to 105.5 um). Every stack
from an M5 strap or a tile's M5 pin up to a 1.6 um M8 strap leaves an M6 pad
as tall as the strap. The kit's M6 width table stops at 0.544 um.

Static drop: 2.55% on VDD (17.8 mV) and 2.11% on VSS, against the top's
limit of 2%. The worst VDD points were the sixteen tiles' own terminal
nodes, all at the tiles' middle height (y 31.32 um in the lower row, 249.48
um in the upper), the worst VSS points standard cells in the row under the
upper tile row (x 561, y 217.08 um).

The analysis (OpenROAD's, as sign-off runs it) links a hardened block's
terminal to the middle of each of its pin shapes, so the block's current
enters each pin at its middle. The tile's supply pins are M5 straps 0.12 um
wide and 56 um long, 3.9 ohm/um at sign-off's 0.463 ohm a square, so the
drop at a tile is mostly the way along its pins from their middle to the
nearest stack. The mesh put one VDD and one VSS strap every 21.6 um, so that
a pin's middle lay up to about 10 um from a stack of its net.

Trials
------

By hand, in a scratch folder, on the pin database of make top at
``ea16829`` (the new floorplan): the grid stage with other M8 straps, then
``analyze_power_grid`` on each net with the layer resistances that the
sign-off run's drop step set, the sixteen tiles at that run's 9.49 mW each,
the SRAMs at 6.1 mW each, and, where marked, the standard cells' 52 mW
spread over the placed cells by area (the cells of make top's placement).
These are trials for choosing the grid; the drop is judged by the sign-off
run on the routed layout.

=====================================================  ==========  ==========
M8 straps                                              VDD drop    VSS drop
=====================================================  ==========  ==========
1.6 um at 21.6 um (as built), macros only              2.55%       1.78%
as built, with the cells' power by area                2.55%       1.78%
0.544 um at 10.908 um, not centred on the tiles        1.13%       1.71%
0.544 um at 7.272 um, not centred                      1.28%       0.94%
0.544 um at 7.272 um, centred (chosen), with cells     1.19%       1.13%
=====================================================  ==========  ==========

With only the macros' power the trial gave the sign-off run's 2.55% at the
same points, so the drop at the tiles does not depend on the cells. Trials
that built groups of narrow straps with several stripe commands on M8 lost
some of their straps in the grid generator (whole VSS straps, and with
``-nets VSS`` all of them); the cause was not traced, and one stripe
command with a narrow pitch serves instead.

The change
----------

M8 now has straps of 0.544 um, the widest that leaves M6 pads the deck
allows, at the pitch near 7.2 um that divides the distance between the two
tile rows' supply pin centres (218.16 um, 30 straps of 7.272 um), with VDD a
quarter pitch below each row's centre and VSS a quarter pitch above it
(``flow/scripts/top_pdn.tcl``, which fits pitch and offset to the tiles'
placed pins and stops if they do not fit). Per net that is three straps of
0.544 um for one of 1.6 um: about the same copper, and about the same M6 and
M7 under stacks, in more and smaller pieces. M9 is unchanged. The spine's
track estimate (``flow/scripts/top_floorplan.tcl``) counts the new straps.

The corner-to-corner markers, traced
------------------------------------

The same sign-off run's deck found 8,887 M3 and 1,614 M2 corner-to-corner
markers (M3.S.6, M2.S.6: 20 nm). They are not confined to one cluster, as
``runs/top_eco.rst`` took them from the densest 5 um squares: each of the
windows read here holds some (192 M3 markers in window 0, 121 in window 5,
24 in window 200). Read in window 0's GDS, three markers each lie between
the M3 landing pads of two V2 vias on neighbouring M3 tracks, placed
diagonally: at x 306.324 and 306.288 um, pads at y 105.745 to 105.773 and
105.781 to 105.809 um, 18 nm apart in x and 8 nm in y, 19.7 nm corner to
corner. The kit's technology LEF states the M3 rule (``CORNERSPACING
CONVEXCORNER ... SPACING 0.02``), so the router had it and left these; why
has not been traced. The M2 markers were not read. Nothing has been changed
for either.

Traced further in the next session, on the route database of that run
(the route after 33 more passes, before the ECO) with OpenROAD's database
readers and the router's own check, by hand:

- The marker at (306.31, 105.78) um lies between nets ``_29777_`` and
  ``_28858_`` of the route database itself, so the router made it: one net's
  M3 comes up its track to a V2 at (306.333, 105.759) um, the other's M3
  leaves a V2 at (306.297, 105.795) um upward on the neighbouring track.
  The two vias stand on diagonally neighbouring points of the M2 and M3
  track grids (36 nm apart both ways), and the kit's VIA23 has an 18 x 28 nm
  M3 pad, so the pads are 18 nm apart in x and 8 nm in y with no parallel
  run between the wires. ``_29777_`` is a 71 um staircase on M2 and M3 with
  a V2 at nearly every step; such long nets on the lower layers in the
  island make this pattern common at the top.
- The router's check (``drt::check_drc``) on that database over the box
  301 to 311 um by 100 to 110 um reports one corner spacing marker (on M2)
  and none on M3; the deck found 131 M3.S.6 and 21 M2.S.6 markers in the same
  box. So the router does not count this pattern as a violation, which is
  why its route ends without them; the reason inside the router was not
  found (its corner check, read in the OpenROAD source, looks as if it
  should catch a gap of 18 by 8 nm).
- The tile's last sign-off run found none in 36 of its 54 windows. A
  by-hand scan of the tile's database counts 7,278 diagonal M3 pairs under
  20 nm, but the deck leaves out corners next to a parallel run of
  neighbouring tracks, which the tile's short M2 and M3 wires mostly have.

No fix has been made. A next route could keep long nets off M2 and M3 in
the global route, or an ECO step could lengthen one pad of each pair into
a parallel run; neither has been tried.

The missing GDS shapes, one of nine read
----------------------------------------

The first of the sign-off run's nine database shapes missing from the GDS
(M2 at 276.456, 80.415 um, net ``net62573``): in the database the net has
an M2 wire from x 276.093 to 276.450 um, which with its end extension ends
at 276.459 um, and a separate segment from 276.450 to 276.453 um whose last
point has no extension (drawn from 276.441 to 276.453 um). The route
database holds them as two paths. The ECO's database, whose wires the
extraction had rewritten (next section), holds them as one path, ``( 276093 * )
VIA23 ( 276450 * ) ( 276453 * 0 )`` in its DEF, and KLayout's DEF reader
draws that path to its last point, 276.453 um, so the wire's last 6 nm are
lost in the GDS. The ECO no longer writes the rewritten wires, so these
shapes should not recur; the other eight were not read, and the next
sign-off run's drc check is the test.

The ECO's extraction dropped the router's patches
-------------------------------------------------

The ECO stage (``flow/scripts/top_eco.tcl`` of ``ea16829``) extracted the
routed database in the session that then wrote it (the Vt part) or routed
it (the cells' part). A by-hand trial of the ECO's route part alone,
on the edits database of the earlier ECO trial on the tenth pass
(``runs/top_eco.rst``), counted 431,756 violations a tenth of the way into
its first pass, where the route going on from that pass's own snapshot had
counted 33, and was stopped by the kernel at 43.5 GB. The edits database
itself was as meant (175 touched nets without wires and with guides, every
other net wired, no cell moved, 96 new cells, 4,781 Vt swaps).

Counted with OpenROAD's wire decoder on the route after 33 more passes:
236,246 patch rectangles (the router's metal at via landings for the
minimum area) in the wires before ``extract_parasitics``, none after, with
the wires' encoding rewritten (9,528,748 decoder steps before, 3,689,964
after). So the database that the ECO wrote had lost its patches too: the
layout of the last sign-off run (``runs/top_eco.rst``, "Sign-off run") was
built from it; that run's routing check had not ended.

The extraction now runs in a session of its own on a copy of the database
(``flow/scripts/extract_spef.tcl``), and the ECO reads its SPEF. The finish
stage already wrote its database before extracting, and the tile's ECO
(``flow/scripts/eco.tcl``) writes its database before it extracts.

Run again with that change, by hand, Vt part alone, on the same route: the
same figures as before (setup +4.7 ps, TNS 0, hold +11.9 ps at SS and -15.3
ps at FF, 359 pins over the slew limit), and the database it wrote holds
all 236,246 patches. The cells' part and its route have not run since.

make top with the new mesh
--------------------------

``make top`` at ``c71a47f`` rebuilt the top from synthesis (the stamps of
every stage read the settings, where the mesh is set); the route that had
started on the old mesh a few minutes before was stopped. The spine's track
estimate gave M6 13.26 tracks per um and the spine the same 159.84 um. The
clock tree and the global route's repair came out at the same slack as the
build of ``ea16829`` (``runs/top_eco.rst``, "make top with the new
floorplan"), the global route before its repair close to it:

=====================================  ===================  ===================
Figure                                 ``c71a47f``          ``ea16829``
=====================================  ===================  ===================
clock tree, after its repair           -19.8 ps, TNS        -19.8 ps, TNS
                                       -426 ps, hold        -426 ps, hold
                                       -4.9 ps              -4.9 ps
global route, before its repair        -64.9 ps, TNS        -67.1 ps, TNS
                                       -19.9 ns, hold       -18.2 ns, hold
                                       -5.6 ps              -9.4 ps
wire length of the global route        2,944,988 um         2,916,073 um
bins outside the macros at 100% or     4,637                5,304
more
global route's repair                  +15.1 ps, TNS 0,     +15.1 ps, TNS 0,
                                       hold +8.0 ps; 2,503  hold +8.0 ps; 2,194
                                       slew and 261 hold    slew and 235 hold
                                       buffers              buffers
=====================================  ===================  ===================

Stage times: clock tree 1,013 s, global route 2,683 s (the
router's own figure 42 min 29 s, no overflow), its repair 1,794 s. The
congestion map of this global route is ``runs/top_congestion_c71a47f.png``.

The detailed route, first seven passes
--------------------------------------

The route stage of that make run (12 threads) wrote a snapshot after each
pass of the router's schedule; it was stopped in its eighth pass to end the
session, and goes on from ``drt_iter6.odb`` in rounds when make runs it
again on the same inputs (its stamp and the snapshots' copy of it match;
the selection was read back by hand and gives rounds 1 to 8).

=====  ==========================  ============================  =========
Pass   Violations after it         The earlier route of          Minutes
                                   ``603dc1c``'s stages
=====  ==========================  ============================  =========
0      113,552                     120,577                       32
1      33,395                      32,514                        39
2      29,930                      29,399                        22
3      10,499                      8,085                         21
4      7,174                       4,603                         15
5      5,613                       3,166                         13
6      4,990                       2,556                         13
=====  ==========================  ============================  =========

Peak memory 40.3 GB. After pass 6, 1,479 of the 4,990 are on M6, and
1,402 of those lie over the upper halves of the west group's SRAMs (x 140
to 240 um, y 140 to 180 um: ``u_sram_l2_1`` to ``u_sram_l2_3``), nearly all
shorts, spacing and end-of-line markers between signal nets; the bins there
held the same counts after passes 4 and 5. The earlier route's hot spot
over the weight SRAM in the east group (274 and 183 M6 markers in its two
20 um bins after pass 4) is gone. In the new floorplan the west SRAM next
to the island faces it alone, so the pair behind it (``u_sram_l2_2`` and
``u_sram_l2_1``) faces a channel two SRAMs from the island. (The next
session found that the west group stands as in the earlier floorplan: with
five SRAMs the earlier rule also left the one next to the island alone, so
only the east group changed; see "The route going on, and the west SRAMs"
below.) A by-hand probe of this
build's global route counts 673 nets with M6 guides across x = 170 um over
the SRAM row and 693 across x = 210 um. Whether the rounds clear these
markers, as they did not clear the weight SRAM's (``runs/top_eco.rst``), is
the next run's question; nothing has been changed for them.

The route going on, and the west SRAMs
--------------------------------------

The next session ran ``make top`` on the same inputs. The route stage read
its snapshot of pass 6 and went on in rounds, its first resumption under
make. The router's incremental pass stopped twice with DRT-1231 (a pin
without an access point), each time on a scan-enable pin of the window
builder (``current_field[1295]_reg/SE`` after 2 minutes,
``current_field[159]_reg/SE`` after 17 minutes), as it had once on the
earlier route; ``ROUTE_STRIP_PINS`` named both, and the third try passed.
Figures of that run (12 threads):

=======================  ==========  =========  =================  ===========
Pass                     Violations  Seconds    M6 over the west   x 240 to
                                                SRAMs' upper        360, y 70
                                                halves              to 130 um
=======================  ==========  =========  =================  ===========
6 (the snapshot)         4,990       \-         1,402              \-
incremental              5,141       1,270      1,402              3,307
round 1, offset 0        4,705       2,429      1,393              3,006
round 1, offset -1       4,275       817        1,372              2,619
round 1, offset -2       4,052       916        1,373              2,403
=======================  ==========  =========  =================  ===========

The markers in the island's lower west corner fell with each pass, as the
earlier route's did in the same place (1,661 of its 2,556 after pass 6).
Those over the west SRAMs did not move, and the run was stopped in its
fourth round pass; the route stage deletes its snapshots once its inputs
change, which the next make run did.

What the west SRAMs' markers are, read from the route's reports and the
global route's database with OpenROAD's database readers, by hand:

- The west group stands as on the earlier floorplan of ``603dc1c``'s
  route (``in`` MY, ``u_sram_l2_0`` R0, ``u_sram_l2_1`` MY, ``u_sram_l2_2``
  R0, ``u_sram_l2_3`` MY): with five SRAMs the earlier rule also left the
  one next to the island alone. Yet that route had 133 and 98 M6 markers
  over the west group after passes 4 and 6, where this one has 1,446 and
  1,402. Between the two builds the floorplan changed only in the east
  group, and the mesh changed (``c71a47f``).
- 288 of the 1,373 markers after the last pass are between signal wires
  and VDD or VSS: 3 nm shorts and spacing markers at the same heights, 5.4
  um apart along x, that is at every M5 strap, at the edges of the
  stacks' M6 pads under the M8 straps (against 75 supply markers on M6 over the whole die after pass 6
  of the earlier route). They are the M6 pads of the stacks from the M5
  straps up to M8: with full cut arrays (seven rows at 78 nm) each pad is
  500 or 522 nm tall, enclosing the cut array, with edges off the M6 track
  grid (tracks at 16 + 64k nm), so each pair of M8 straps takes 9 to 10 of
  the M6 tracks under it at every M5 strap. With the new mesh there are
  three times as many such stacks, though the same share of M6 lies under
  M8 straps.
- The 464 signal nets in those markers: 168 reach the write data pins
  (``wd_in``) of ``u_sram_l2_1`` and ``u_sram_l2_2`` in their shared
  channel, 254 join cells only, and 372 of the 464 have two pins. Their
  drivers are buffers in the spine rows above the SRAM row (x 180 to 240
  um) and cells in the channel (x 140 to 160 um); the decoder's weight
  write data (``u_decoder.wmem_data``) are driven from that channel (x 144
  to 148 um) toward the weight SRAM. The SRAM's write data pins lie in its
  upper half (y 39.7 to 76.5 um of 84 um in the kit's LEF), which is where
  the markers stand.

Stacks with two cut rows on the grid
------------------------------------

``add_pdn_connect`` takes ``-max_rows`` (cut rows of each array) and
``-ongrid`` (layers of a stack whose pads are put on the routing grid). By-hand
trials of ``top_pdn.tcl`` with those options on the spine's and the
SRAMs' stacks from M5 to M8 (the tiles' stacks unchanged), on the pins
database and the placement of ``c71a47f``'s build:

=================================  ==============  ===============  ===============
Stacks M5 to M8 (spine, SRAMs)     M6 pads over    Drop, worst      Drop, worst
                                   u_sram_l2_2     SRAM / cell      tile (VDD,
                                                   (VDD)            VSS)
=================================  ==============  ===============  ===============
full arrays (as built)             264, 500 and    0.33% / 0.30%    1.19%, 1.13%
                                   522 nm, off                      
                                   grid
two rows                           288, 110 and    not run          not run
                                   132 nm, off
                                   grid
two rows, M6 and M7 on the grid    288, 110 and    0.51% / 0.46%    1.19%, 1.13%
                                   118 nm, 3                        
                                   tracks each
=================================  ==============  ===============  ===============

On VSS the worst SRAM and cell moved from 0.33% and 0.40% to 0.51% and
0.57%. The drop trial is the earlier sessions' by-hand analysis
(``analyze_power_grid`` with the sign-off run's tile and SRAM power and the
cells' 52 mW spread by area), not the sign-off check. The number of stacks
is the same (10,020). ``top_pdn.tcl`` now builds the spine's and the SRAMs'
stacks from M5 to M8 with two rows and M6 and M7 on the grid. The floorplan's
track estimate still counts the full height of the M8 straps as lost on
M6, so the die is unchanged.

make top with the two-row stacks
--------------------------------

``make top`` at ``f63215b`` ran again from the power grid stage (the
stamps of synthesis, floorplan and pins matched). The stacks over
``u_sram_l2_2`` came out as in the trial (288 M6 pads of 110 and 118 nm);
the clock tree and the global route's repair gave the same slack as the
build of ``c71a47f``:

=====================================  ===================  ===================
Figure                                 ``f63215b``          ``c71a47f``
=====================================  ===================  ===================
clock tree, after its repair           -19.8 ps, TNS        -19.8 ps, TNS
                                       -426 ps, hold        -426 ps, hold
                                       -4.9 ps              -4.9 ps
global route                           no overflow,         no overflow,
                                       43 min 22 s          42 min 29 s
global route, before its repair        -74.9 ps, TNS        -64.9 ps, TNS
                                       -16.7 ns, hold       -19.9 ns, hold
                                       -8.8 ps              -5.6 ps
wire length of the global route        2,899,238 um         2,944,988 um
global route's repair                  +15.3 ps, TNS 0,     +15.1 ps, TNS 0,
                                       hold +8.0 ps; 2,174  hold +8.0 ps; 2,503
                                       slew and 262 hold    slew and 261 hold
                                       buffers              buffers
=====================================  ===================  ===================

Stage times: placement 531 s, clock tree 1,366 s, global route's repair
2,057 s. ``scripts/spine_cut.tcl`` (by hand) counts nets with M6 guides
over the SRAM row: 753, 771 and 617 across x = 170, 210 and 540 um before
the repair (``6_0_groute.odb``), 1,059, 1,003 and 673 after it
(``6_1_groute.odb``); which database the figures 673 and 693 of the build of
``c71a47f`` (above) came from was not recorded, so the two builds are not
compared here. The congestion map of this global route is
``runs/top_congestion_f63215b.png``.

The detailed route (12 threads) wrote its first pass's snapshot after 32
minutes at 97,272 violations (113,552 after the first pass of ``c71a47f``'s
route, 120,577 of ``603dc1c``'s) and was stopped in its second pass to end
the session; make goes on from ``drt_iter0.odb`` when it runs the stage
again on the same inputs. The first pass's report holds too few markers to
judge the west SRAMs (the router writes at most 10,000 of a kind); the
passes after 4, where the earlier routes' hot spots had settled, are the
test.
