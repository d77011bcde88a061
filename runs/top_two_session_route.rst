Make top with the route in two sessions (flow of ``6e8597a``)
=============================================================

``make top`` at ``6e8597a`` went on from the global route of the build of
``f3ba9ff`` on this machine (``runs/top_new_machine.rst``), whose stages
up to the global route are those of ``fe31e28`` and repeat its figures to
the unit. Three flow changes since that build reach the route and the
ECO:

- ``f3ba9ff``: the router's schedule runs in a session of its own, and
  the rounds of repair passes go on from its last snapshot in a second
  session;
- ``6e8597a``: the schedule ends after its pass 1 (not 2), as on
  ``c6ecacf``'s stages;
- ``83baf4f``: a pass that stops with DRT-0206 no longer ends the stage
  (not met in this build, whose ECO made Vt swaps only).

The run was started by hand in steps: the global route's repair, the
schedule by ``make top-route`` with the make process then stopped, and
``make top`` with ``ROUTE_UNTIL=20:15``, ``ROUTE_AT_DEADLINE=finish`` and
``ECO_PARTS=vt`` after the schedule's session had ended. The second make
run wrote the schedule's log again (its session found the snapshots and
ended at once), so the count after pass 1 is read from that pass's report
below, not from the router's own line.

Global route repair and the route
---------------------------------

The global route's repair took 1,807 s and ended at -17.02 ps, TNS
-191.21 ps, hold -6.05 ps: the figures of ``fe31e28``'s build.

=======================  ====================  ===================  ==========
Pass                     Violations            ``c6ecacf``          Time (s)
=======================  ====================  ===================  ==========
schedule pass 0          98,241                93,566               about
                                                                    2,150
schedule pass 1          25,696 in its         29,328               2,252
                         report
incremental, new         27,289                28,805               1,333
session
round 1 (7 passes)       4,922, 2,653, 1,943,  8,146, 5,515,        2,370, then
                         1,448, 1,219, 1,100,  4,495, 3,809,        301 to 621
                         1,004                 3,029, 2,324, 2,131
round 2, first three     916, 875, 861         1,732, 1,469, 1,304  219 to 310
=======================  ====================  ===================  ==========

The schedule's times are read from its snapshots' file times (pass 0's
with the session's set-up and pin access), and pass 1's count from its
report as it stood before the second session wrote reports of the same
names. Run in a session of its own after the schedule, the incremental
pass left 27,289 violations, where in the schedule's session on
``fe31e28``'s stages it had left 48,889: the change of ``f3ba9ff`` does
what it was meant to. The route then fell faster than ``c6ecacf``'s did
(1,219 after the fifth repair pass against 3,029), and the deadline
stopped it after 11 repair passes at 861 violations, with the checkpoint
``route_snapshots/rounds_pass12.odb``. The second session peaked at 42.5 GB.

Where the 861 stand (``scripts/drc_summary.py`` on the last pass's report):
347 M6 shorts, 139 M6 end-of-line keep-out, 110 M6 metal spacing and 65 V5
cut spacing lead. The densest 20 um squares are x 140 to 240 um, y 140 to
180 um (231, 179, 126 and 116 in the four fullest), over ``u_sram_l2_2``
and ``u_sram_l2_3``, where M6 is the only horizontal layer: 732 markers in that box, 615 of
them on M6, 604 between signal nets and 106 with a supply net. The window
builder's cluster (x 260 to 400 um, y 80 to 180 um) keeps 129, 119 of
them in its fullest square (x 280 um, y 100 um). So the
partial blockage (``eaa6773``) cleared most of the cluster, where
``c6ecacf``'s route had left 894 of its 980, and the M6 crowding over the
west SRAMs, which ``f63215b``'s stacks had cleared on ``c6ecacf``'s
route (22 markers west of x = 240 um), is back. Why is not traced: the
blockage moved part of the window builder west (``runs/top_cluster_build.rst``),
which lengthens the nets that cross the west SRAMs, and the stacks were
redrawn in ``5b0f2bc``; either could add to M6 there.

The ECO (Vt swaps only), finish, GDS and views
----------------------------------------------

With ``ECO_PARTS=vt`` the ECO swapped Vt flavours on the layout's own
extraction at both corners (``reports/eco_timing.txt``), with the 861
router violations standing, and made no cell edits, so its route and the
DRT-0206 handling of ``83baf4f`` did not run. 1,495 s:

=============================  ========  =========  =========  =========  ==========
Step                           Setup     TNS (ps)   Hold SS    Hold FF    Pins over
                               (ps)                 (ps)       (ps)       slew limit
=============================  ========  =========  =========  =========  ==========
extracted, before              -179.8    -39,642.8  -18.6      -31.6      289
slew drivers to SLVT (46)      -179.8    -39,586.2  -18.6      -31.6      200
setup rounds 1 to 4 (4,885)    -69.9     -832.5     -22.6      -31.6      208
hold cells to RVT (1,507)      -69.9     -832.6     +9.8       -20.4      205
=============================  ========  =========  =========  =========  ==========

The swaps left 6,359 cells in a new flavour. Finish (189 s), GDS (76 s)
and the three Liberty views and the abstract (112 to 143 s a corner)
followed. The setup miss that stays is larger than on ``fe31e28``'s
build after its swaps (-76.4 ps there, before its sizing step, which is
part of the cell edits); the hold miss at FF needs the delay cells.

A run going on from the checkpoint
----------------------------------

Beside the sign-off DRC run below, the route stage was started by hand in
a build folder of its own from ``rounds_pass12.odb`` (``ROUTE_FROM``, the
rounds from round 2), to see whether the rounds go on falling. Its
incremental pass stood at 370 violations at 30% when the kernel stopped
it for memory (39.1 GB resident beside the sign-off run; the side run had
been marked as the one to stop). It left no figures beyond that line.

Started again by hand after the sign-off run (``ROUTE_UNTIL`` at 22:10),
its incremental pass stopped after 516 s on DRT-1231 at
``u_window_builder.current_field[1021]_reg/SI``, a scan pin whose net the
checkpoint holds routed; the rounds stripped that net's wires and started
again, and the second incremental pass stood at 1,358 violations at 70%
when it was stopped by hand ahead of the end of the session. Going on
from this checkpoint therefore meets the same pin stop and the same
spread of the incremental pass that earlier routed databases showed
(``runs/top_fixed_port.rst``).

The routed top (``make top-final-picture``, reduced): ``runs/top_final_6e8597a.png``.

Sign-off DRC
------------

``signoff run signoff/dne_top.toml --only drc`` on this layout (1,834 s;
excerpt ``runs/top_drc_6e8597a.txt``) ran the deck on 430 of the die's
2,146 windows and failed 12 of 15 items. The supply stacks redrawn in
``5b0f2bc`` are clean in those windows: V7 enclosure by M7
(``V7.M7.EN.1``, 1,780 markers at the stacks on ``c6ecacf``'s layout)
has none, and V5 spacing (1,783 markers there) has 4, all at the route's
violations over the west SRAMs (x 156 to 171 um, y 144 to 162 um). Every
other marker stands at the route's violations, in the window builder's
cluster (x 288 to 316 um, y 111 to 131 um) or over the west SRAMs
(x 157 to 175 um, y 144 to 164 um): M6 spacing, width and bends, M4
bends, V4 and V6 spacing. Four pending rows that nothing fails under were
removed and the others rewritten for this layout (``signoff/pending``).
