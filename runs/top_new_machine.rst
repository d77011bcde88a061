Rebuild on a new machine
========================

The build folder was empty at the start of this run: the machine had been
replaced, and every result of the earlier builds was gone. Everything
below was rebuilt by make from the committed files.

The tile
--------

``make tile`` at ``f3ba9ff`` (tile inputs as at ``ea16829``, unchanged
since) took the tile from synthesis to GDS and views. Stage times (4
threads): synthesis 26 s, floorplan 10 s, placement 102 s, scan 21 s, clock
tree 158 s, global route 594 s, detailed route 1,970 s, finish 30 s, GDS 3
s, views 19 to 22 s a corner.

Its sign-off run (``make signoff-run-tile``, ``signoff run
signoff/dne_tile.toml -j 8``) printed ``SIGNOFF PASS dne_tile: 27 passed``
with the same figures as the make build of ``5270f66``
(``runs/tile_signoff.txt``): synthesis 21,635 cells, wire length 89,133
um, setup slack +17.861 ps, hold slack +6.52 ps, 9,740 timed endpoints. The
tile's layout is reproduced exactly on this machine.

The landing checks
------------------

``.ci/run`` on a clean clone of ``f3ba9ff`` with an empty HOME took 12 min
3 s and ended without an error.

The top
-------

``make top`` was started at ``f3ba9ff`` (the schedule and the rounds of
the route in two sessions) with ``ROUTE_UNTIL=15:05``,
``ROUTE_AT_DEADLINE=finish`` and ``ECO_PARTS=vt``. ``top_eco.tcl`` changed
in ``b6f779b`` (placement padding for the ECO's edits) before the build
reached the ECO stage. Stage times are at 4 threads, with the tile's
sign-off run and the landing checks running beside synthesis, placement
and scan.

==========================  =======================  ========================
Figure                      this build               build of ``fe31e28``
==========================  =======================  ========================
synthesis                   59,347 cells, 80 s       59,347 cells, 68 s
placement                   460 s                    225 s
scan                        55 s                     \-
clock tree, after repair    -22.28 ps, TNS -578 ps,  -22.3 ps, TNS -578 ps,
                            hold -7.18 ps; 1,122 s   hold -7.2 ps
==========================  =======================  ========================

The clock tree stage's figures equal those of the last build, as they
should on the same inputs.

The placer's routing-demand map of this placement (``make top-rudy``,
``reports/place_rudy.txt``, not committed) puts 3,023 bins outside the
macros at 100% or more and 5,606 at 90% or more. Its fullest 40 um squares
are x 240 to 400 um, y 120 to 160 um (45 to 52% mean), then x 280 to 400
um, y 80 to 120 um (40 to 43%): the window builder's logic between the
two SRAM groups. On the map's picture the bands of the spine above and
below the SRAM rows, and x 430 to 510 um, stand far lower.

The global route ended without overflow after 55 min 25 s (the last
build's took 30 min 51 s; this machine's stages ran slower throughout,
with the landing checks beside it for part of the time), with the last
build's figures to the unit: 2,992,104 um of wire, 5,604 bins outside the
macros at 100% or more, setup -84.99 ps, TNS -23,757 ps, hold -10.81 ps
before repair. Its fullest 40 um squares are x 280 to 320 um, y 80 to 160
um (91 to 93%). By layer, the final congestion report gives M2 37.1%, M3
21.5%, M4 41.1%, M5 9.9%, M6 37.3% and M7 4.0% of their derated
resources over the whole die; whether the island's squares are full on
some layers only was not read.

The run was stopped in the global route's repair, ahead of the end of the
session: the route, the ECO, finish, GDS, views and the top's sign-off did
not run on this machine, and the two-session route of ``f3ba9ff`` and the
padding of ``b6f779b`` are not yet tried.
