Tile ECO for setup and scan-enable slew
=======================================

The routed tile missed sign-off on setup in func at SS and on slew at three
scan-enable pins. The ECO stage (``flow/scripts/eco.tcl``) repairs the routed
database in place and writes ``7_eco.odb`` with its DEF, netlist, SPEF and
SDC. This record covers its first runs, which reached detailed routing but
not the end of it, so the stage is not yet called by the Makefile.

Starting point
--------------

OpenROAD on ``6_final.odb`` with the extracted SPEF read for each corner gave
the same figures as sign-off:

::

   worst slack max -32.85
   tns max -76.87
   lane[0].weights[2]_reg/SE             320.00  320.20   -0.20 (VIOLATED)

The setup miss comes from the clock gates' insertion delays, as given in the
tile back-end record. The slew miss sits on two scan-enable nets of 83 and
86 loads. Their drivers switch in about 80 ps, and the wire spreads the edge
to 320 ps at the far flops.

Repair
------

Three attempts stopped before routing:

* ``repair_timing`` on the guides stored in the routed database stopped with
  RSZ-0074 (a net whose stored guide reached 2 of its 5 pins). The stage therefore routes the layout globally again
  (4 s) before ``global_route -start_incremental``.
* ``repair_design`` on the SPEF alone reported EST-0027 and repaired nothing.
  On the global-route estimate the scan-enable pins read 256 ps, 64 ps under
  the extracted figure, so ``repair_design`` never sees them either. The
  stage picks every SE net within 5% of the limit on the SPEF and moves the
  farther half of its loads behind a new BUFx12f.
* ``insert_buffer`` for that split crashed in the placer's legality check
  (signal 8 in ``Opendp::legalCellPos``), and the same split made in the
  database ahead of repair stopped the resizer with EST-0104. The buffer is
  now made in the database after the resizer has finished.

The run that reached detailed routing repaired the estimate as follows:

======================================  ==========  ========  =========
Step (OpenROAD, both corners)           WNS (ps)    TNS (ps)  Hold (ps)
======================================  ==========  ========  =========
extracted, before the ECO               -32.9       -76.9     +5.6
global-route estimate, before repair    -33.6       -384.8    +4.9
after setup and hold repair (estimate)  +10.0       0         +8.1
======================================  ==========  ========  =========

Setup repair resized 385 cells (332 of them to a faster Vt, 53 up), added 48
buffers and swapped pins on 25 cells. Hold repair at the 8 ps margin added
16 buffers. The scan-enable split added two buffers (nets ``net5595`` and
``net5599``). Legalising with the untouched cells locked moved 430 cells, at
most 16.1 um. Of the 1,188 nets that the edits touched, only the two split
nets still had wires, because the incremental global router had already
removed the wires of the nets that the resizer changed.

Routing time
------------

``detailed_route`` does not route the touched nets alone. On 4 threads it
took 5.6 minutes for pin access and 9.8 minutes for its first pass over the
whole tile, which ended with 2,140 violations to clear (5,648 in the first
detailed route of the tile), so an ECO round costs a large part of the first
detailed route (45 minutes).
No ECO run finished detailed routing here, so no extracted figure after the
ECO exists yet, and sign-off has not been run on it.
