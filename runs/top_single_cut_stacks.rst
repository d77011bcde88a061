Single-cut supply stacks over the spine and SRAMs (``90d5845``)
=================================================================

Why
---

The route of ``make top`` at ``6e8597a`` (``runs/top_two_session_route.rst``)
ended with 861 violations, 732 of them over the west SRAMs ``u_sram_l2_2``
and ``u_sram_l2_3`` (x 155 to 230 um, y 143 to 164 um). Read from that
route's last report with ``scripts/drc_summary.py`` and by hand:

- 346 M6 shorts, 139 M6 end-of-line keep-out, 108 M6 spacing and 65 V5
  cut spacing markers; 106 of the 732 name a supply net.
- The band is where ``u_sram_l2_2``'s write-data pins stand on its west
  edge (y 138 to 175 um), so its write data and read data cross both
  SRAMs on M6, the only horizontal layer over them.

The same floorplan had routed there before:

============================  ===============================  ===========
Build                         Stacks from M5 to M8             M6 markers
                                                               over the
                                                               west SRAMs
============================  ===============================  ===========
``c71a47f``                   full arrays, pads 500 to 522 nm  1,373
``c6ecacf``                   two cut rows, pads on the M6     22
                              grid
``6e8597a``                   two cut rows, pads off the grid  615
                              (``5b0f2bc``)
============================  ===============================  ===========

The pads of ``5b0f2bc`` are 62 by 132 nm, 18 nm off the M6 tracks. The
kit's M6 spacing table asks 72 nm from a shape over 32 nm wide. Read with
that table, each pad closes five M6 tracks across the whole SRAM, since the
stacks repeat at every M5 strap.

Change
------

``flow/scripts/top_pdn.tcl`` and ``flow/scripts/supply_stacks.tcl``:

- The spine's and SRAMs' stacks have one cut a layer
  (``-max_rows 1 -ongrid {M6 M7}``).
- pdngen then leaves a 54 nm tall M6 patch and a 69 or 70 nm M7 patch at
  each stack, for the layers' minimum area.
- ``reshape_single_cut_stacks`` replaces them:

  - M6: a 32 nm pad on the M6 track of the V5 and V6 cuts, at least 72 nm
    long (0.0023 um2 against the minimum of 0.0021875);
  - M7: a 32 nm pad on the M7 track, over the V6 cut and the V7 cut (which
    pdngen centres on the M8 strap, up to 30 nm off the M6 track), with
    11 nm of M7 beyond both cuts.
- ``check_single_cut_stacks`` then checks every such stack: one track on
  M6 and on M7, the minimum area, and the 11 nm ends.

Single cuts also leave no V5 pair to space (the deck's V5 rule) and no
V6 array (its V6 rule).

Checks run
----------

- The stage on ``6e8597a``'s pin database: 5,924 stacks reshaped, 10,503
  patches replaced (5,924 on M6, 4,579 on M7), 5,924 stacks checked. The
  tiles' 4,096 stacks keep their seven-row arrays.
- ``scripts/stack_check.tcl`` fails on bad grids:

  - on pdngen's own single-cut grid (before the reshape) at the first
    stack: "M6 pad 537205 182197 537275 182251 is not one track";
  - on ``5b0f2bc``'s grid: "no single-cut supply stack found".
- A dump of the stack at (170.064, 145.872) um: V5 and V6 cuts at y
  145.872 (an M6 track), M6 pad 170.024 to 170.096 by 145.856 to
  145.888, V7 cut at 145.854, M7 pad 145.827 to 145.899.

M6 tracks over the two west SRAMs (x 156.23 to 227.05 um, y 98.4 to
182.4 um), counting a track closed where a supply shape on M6 stands
within the spacing table's distance:

========================  =========  ========  ======
Grid                      tracks     closed    free
========================  =========  ========  ======
``5b0f2bc`` (two rows)    1,312      114       1,198
``90d5845`` (single cut)  1,312      24        1,288
========================  =========  ========  ======

Not run:

- The sign-off DRC has not seen the new stacks: the deck judges a final
  layout, and none exists yet.
- The drop through one cut instead of two has not been measured; the
  sign-off drop check judges it.

``make top`` at ``90d5845``, as far as it ran in this session
--------------------------------------------------------------

The grid change reran the top from its grid stage:

- Placement 8 min, scan, clock tree.
- Global route without overflow in 34 min 29 s: 2,974,910 um, against
  2,992,104 um and 55 min 25 s on ``6e8597a``'s stages. M6 resources
  rose from 4,377,472 to 4,389,328. Its congestion map is
  ``runs/top_congestion_90d5845.png``. Before repair: -74.40 ps, TNS
  -21.5 ns, hold -11.01 ps.
- The global route's repair (1,629 s): -21.30 ps, TNS -288.14 ps, hold
  +3.17 ps, against -17.02 ps, -191.21 ps and -6.05 ps on ``6e8597a``'s
  stages.
- ``scripts/guide_demand.tcl`` on the box x 156.23 to 227.05 um, y 138
  to 176 um, where the markers were: M6 guides 23,987 um against 24,410 um
  on ``6e8597a``'s global route, 57.0% of the box's raw tracks against
  58.0%. The demand is about the same; what changed is the M6 left to
  the detailed router.

The router's schedule started at 02:55 in this session:

- Pass 0: 91,933 violations in 34 min 57 s, peak 38.4 GB (98,241 on
  ``6e8597a``'s stages, 93,566 on ``c6ecacf``'s). 546 of the markers in
  its report stand over ``u_sram_l2_2`` and ``u_sram_l2_3`` (403 on M6).
  That build's pass 0 report was overwritten by its later passes, so there
  is no figure to set beside it.

- Pass 1: 25,739 violations in 38 min 26 s, peak 40.8 GB (25,696 in
  ``6e8597a``'s report).
- Rounds from the pass 1 snapshot in a second session: the incremental
  pass left 25,229 in 1,160 s (27,289 on ``6e8597a``'s stages). Round 1's
  first four repair passes then left 4,506, 2,137, 1,673 and 1,309
  (``6e8597a``'s fourth: 1,448).
- After that fourth pass, 892 of the 1,309 markers stand over
  ``u_sram_l2_2`` and ``u_sram_l2_3`` (832 of 1,448 on ``6e8597a``'s
  fourth pass), and 382 in the window builder's cluster (583).

So the single-cut stacks have not cleared the west SRAMs: at the same
pass the count there is no lower. The cause of that hot spot is not the
pads alone, and is still not known. The route was stopped by hand after
that pass, at the end of the session, with no checkpoint; the next run
goes on from the pass 1 snapshot.
