Top placement and first global route
====================================

The top was synthesized with the tile as a black box, placed with the
tiles' views from the placed and scan-stitched tile, and routed globally.
Figures are at SS with 5% derates, 10% on the SRAMs (typical view only) and
30 ps setup uncertainty, with ideal clocks. They are estimates, since the
tile views come from an unrouted tile and the SRAM model is typical only.

After ``repair_design`` the worst paths were logic depth in the window
builder's ring address calculation (25 levels from ``issue_index`` to
``in_address``) and the fanout of the layer-one row load strobe into the
window fields (about 1,200 endpoints). ``repair_timing`` at placement
cleared all but the east port's data registers, which sit up to 485 um from
their pins. An exclusive fence for the 68 east-port registers made global
placement worse (-380 ps after ``repair_design``) and detailed placement
failed with DPL-0036, so the fence was removed.

==========================  ==========  ===========  ==========
Point                       WNS (ps)    TNS (ns)     Endpoints
==========================  ==========  ===========  ==========
after ``repair_design``     -186.5      -36.2        1,226
after ``repair_timing``     -12.1       -0.031
global-route parasitics     -236        -283.6
==========================  ==========  ===========  ==========

Every spine path closes in one cycle at placement, so ``SPINE_STAGES``
stays 1:

::

   spine drive to tile act_data   +441 ps
   wgt_data                       +285 ps
   ctl_*                          +209 ps
   rst_n into the farthest tile    +63 ps
   into the SRAMs                  +30.8 ps
   out of the SRAMs                 +1.9 ps
   tile to collector               +73 ps
   m_axis_tdata[46] to its port    -12.1 ps

Global route (layer adjustment 0.25, five congestion passes, clock net
left ideal) ended with 1,513 overflowing gcells, 1,052 of them horizontal in
the bands above and below the west SRAMs (x 160 to 230 um), where the ring
buses enter the island. The router reserves 26% of M4 and 31% of M6 before
routing, where the spine's track budget assumed 18% and 15%, so the spine is
about 20 to 25 um too low for this router. M6 over the tile rows is almost
unused. The timing with global-route parasitics was not broken down by path.

Not run: the clock tree, detailed routing, hold and the fast corner.
