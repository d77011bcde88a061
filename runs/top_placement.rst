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

Second placement, pipelined top RTL
-----------------------------------

The paths above were closed in the RTL (commit 3b87f14): the ring addresses
are computed ahead into registers, the layer-two and layer-three window
addresses two cycles ahead, the status counters count in bytes with
registered carries, the decoder's payload enable no longer includes the
header decode or the reset, and the collector's write addresses and enables
are registers, with the layer-three write data behind a two-level mux with
registered selects. The window load enables were not changed. A trace bench
that logs every SRAM access, every valid tile input and every port in each
cycle gave identical traces before and after over all ten bench cases.

==============================  ===============  ================
Point                           first placement  second placement
==============================  ===============  ================
after ``repair_design``         -186.5 ps        -92.7 ps
endpoints failing then          1,226            3
after ``repair_timing``         -12.1 ps         -43.0 ps
TNS after ``repair_timing``     -31 ps           -86 ps
zero-wire slack of synthesis    -135.7 ps        +120.5 ps
top's own cells, placed         69,611           66,951
==============================  ===============  ================

The worst path after repair is now the input port ``scan_in[7]`` into tile
7 in functional mode (-43 ps), which is a pin-placement and constraint
matter of the flow. The top's own register paths that still fail are the
configuration register enables from the stream data (-7.5 ps, five
endpoints, left because registering the header decode would delay
``cfg_valid`` by a cycle) and one layer-three write-data path (-3.2 ps).
