Runs
====

One row for each run that decided something. WNS and TNS are at SS with 5%
derates and 30 ps setup uncertainty, hold at the worse of SS and FF. A dash
means the stage did not produce the figure. The records beside this table
give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - first placement (commit 589ce86)
     - tile
     - placement
     - -245
     - -46,200
     - \-
     - \-
     - \-
     - 87.7 x 58.3 um
     - tile_placement
   * - placement with repair (commit 589ce86)
     - tile
     - placement
     - -5.9
     - -18
     - \-
     - \-
     - \-
     - 2,993 um2 cells, 62% utilization
     - tile_placement
   * - placement (commit 1edcc05)
     - top
     - placement
     - -12.1
     - -31
     - \-
     - \-
     - \-
     - 736.1 x 280.8 um, 69,611 own cells
     - top_placement
   * - global route (commit 1edcc05)
     - top
     - global route
     - -236
     - -283,600
     - \-
     - 1,513 gcells
     - \-
     - as above
     - top_placement
   * - second placement (commit 3b87f14)
     - top
     - placement
     - -43.0
     - -86
     - \-
     - \-
     - \-
     - 66,951 own cells
     - top_placement
   * - tile back end (commit 81d16fc)
     - tile
     - detailed route, sign-off
     - -32.9
     - -76.9
     - +5.6
     - 0
     - 0
     - 71% utilization, 25,516 cells
     - tile_backend
   * - tile second pass (commit def3f28)
     - tile
     - detailed route, sign-off
     - +14.1
     - 0
     - +6.4
     - 0
     - 0
     - 25,516 cells (flow)
     - tile_backend
   * - first clock tree (commit 20410c0)
     - top
     - clock tree
     - -216.8
     - -2,784
     - -151.0
     - \-
     - \-
     - 7,303 hold buffers
     - top_backend
   * - clock tree with gate clones (trial, not kept)
     - top
     - clock tree
     - -226.8
     - -800
     - -122.5
     - \-
     - \-
     - 16,115 hold buffers (limit reached)
     - top_backend
   * - clock tree with the landing register (commit f3eff40)
     - top
     - clock tree
     - -2.1
     - -2.8
     - -136.9
     - \-
     - \-
     - 2,935 hold buffers
     - top_backend
   * - clock tree with delay cells for hold and port registers moved (commit 5b18a5e)
     - top
     - clock tree
     - -16.9
     - -708
     - -102.3
     - \-
     - \-
     - 224 hold cells
     - top_backend
   * - clock tree with scan-input delay cells, bus ports' registers (commit 72947c4)
     - top
     - clock tree
     - -18.5
     - -807
     - -67.7
     - \-
     - \-
     - 224 hold cells, 1,157 scan-input delay cells
     - top_backend
   * - global route of that tree, before repair (stopped in repair)
     - top
     - global route
     - -378.1
     - -317,616
     - -167.1
     - 0
     - \-
     - clock nets on M4 to M7
     - top_backend
   * - clock tree built to M4 to M7 wire (commit 40edb54)
     - top
     - clock tree
     - -7.8
     - -37.4
     - -68.6
     - \-
     - \-
     - 1,338 scan-input delay cells
     - top_backend
   * - make-built tile, sign-off run (commit 6af7951)
     - tile
     - sign-off
     - +17.9
     - 0
     - +6.5
     - 0
     - 0
     - 3,381.9 um2 cells, SIGNOFF PASS
     - tile_slew
   * - clock trunk and branch balance (commit ef96eba)
     - top
     - clock tree
     - -1.3
     - -1.7
     - -1.5
     - \-
     - \-
     - 1,087 balance delay buffers, no scan-input delay cells
     - top_backend
   * - trial global route of that tree, before repair
     - top
     - global route
     - -273.2
     - -75,149
     - -69.1
     - 0
     - \-
     - long nets on M2 and M3
     - top_backend
   * - global route stage (commit bdc63d1), before its balance and repair
     - top
     - global route
     - -299.6
     - -89,093
     - -129.8
     - 0
     - \-
     - balance: 1,710 delay buffers; setup repair to -62.1 ps, hold repair unfinished at the stop
     - top_backend
   * - trial global route with -resistance_aware, before repair
     - top
     - global route
     - -25.4
     - -1,490
     - -14.9
     - 0
     - \-
     - register clock standard deviation 9.3 ps
     - top_backend
   * - global route stage (commit e1494af), before repair
     - top
     - global route
     - -48.4
     - -2,843
     - -13.1
     - 0
     - \-
     - repair stopped on GRT-0183; no database
     - top_backend
   * - global route and repair stages (commit 068ed4f)
     - top
     - global route
     - +15.4
     - 0
     - +8.0
     - 0
     - \-
     - 1,045 slew buffers, 559 hold buffers, 59% utilization
     - top_backend
   * - detailed route of 068ed4f's database (top_route.tcl of 8977429)
     - top
     - detailed route, first pass
     - \-
     - \-
     - \-
     - \-
     - 120,823 after the first pass; stopped by hand
     - \-
     - top_backend
   * - clock tree at placement density 0.40 (commit 95ecb7c)
     - top
     - clock tree
     - -22.8
     - -353
     - -11.6
     - \-
     - \-
     - 1,103 balance buffers
     - top_backend
   * - global route and repair stages at density 0.40 (commit 2124535)
     - top
     - global route
     - +15.1
     - 0
     - +8.0
     - 0
     - \-
     - 889 slew buffers, 676 hold buffers, 59% utilization
     - top_backend
   * - detailed route of 2124535's database (top_route.tcl of 5c659e6)
     - top
     - detailed route, first pass
     - \-
     - \-
     - \-
     - \-
     - 72,145 after the first pass; 48,171 at 60% of the second when the machine restarted
     - \-
     - top_backend
   * - routability-driven placement at 0.25 through global route (commit f330bb6, flow of f992c1f)
     - top
     - global route, before repair
     - -315.0
     - -16,907
     - -27.4
     - 0
     - \-
     - routing-demand map: 6,185 bins at 100% or more (2,803 at 0.40)
     - top_backend
   * - clock tree with a site of padding (commit 39b5e99)
     - top
     - clock tree
     - -13.8
     - -117
     - -8.6
     - \-
     - \-
     - wire 2,199,069 um after detailed placement
     - top_backend
   * - global route and repair, padding and M6 0.25 over the SRAMs (commit 39b5e99)
     - top
     - global route
     - +15.0
     - 0
     - +8.0
     - 0
     - \-
     - 1,510 slew buffers, 559 hold buffers, 60% utilization
     - top_backend
   * - global route and repair, padding only (stage scripts run by hand on 39b5e99's tree; the flow of 8c5e887)
     - top
     - global route
     - +15.1
     - 0
     - +8.0
     - 0
     - \-
     - 854 slew buffers, 602 hold buffers, 59% utilization
     - top_backend
   * - detailed route of the padding-only database (top_route.tcl by hand; the flow of 8c5e887)
     - top
     - detailed route, first pass
     - \-
     - \-
     - \-
     - \-
     - 73,034 after the first pass (72,145 without padding), 25,908 after the second; 19,942 at 30% of the third when stopped
     - \-
     - top_backend
   * - detailed route of the padding-only database at 12 threads with a snapshot after every pass (top_route.tcl of b117a9b by hand)
     - top
     - detailed route, second pass
     - \-
     - \-
     - \-
     - \-
     - 73,034 after the first pass, 25,908 after the second (the counts at 8 threads); stopped in the third
     - \-
     - top_backend
   * - clock tree with the clock nets split below 45 ps (tree stage of 8c5f6c9 by hand on 39b5e99's scan database)
     - top
     - clock tree
     - -21.7
     - -70
     - +5.1
     - \-
     - \-
     - 636 split buffers, 960 delay buffers, 59% utilization
     - top_backend
   * - global route and repair of that tree (stages of 8c5f6c9 by hand)
     - top
     - global route
     - +15.4
     - 0
     - +8.0
     - 0
     - \-
     - 974 slew buffers, 270 hold buffers; no clock pin over 60 ps at the typical corner
     - top_backend
   * - detailed route of that global route (top_route.tcl of 8c5f6c9 by hand, 12 threads)
     - top
     - detailed route, tenth pass
     - \-
     - \-
     - \-
     - \-
     - 80,252 after the first pass, 30,868, 28,107, 9,703, 6,876, 5,774, 5,339, 4,831 and 4,637 after the next eight; still running when the session ended
     - \-
     - top_backend
   * - that route going on from its ninth pass in rounds (route_rounds.tcl of d4b233f by hand, 12 threads)
     - top
     - detailed route
     - \-
     - \-
     - \-
     - \-
     - 4,720 after the incremental pass, 4,249 at 80% of the first repair pass when stopped for memory (42.9 GB)
     - \-
     - top_signoff
   * - finish, GDS and sign-off run on the ninth pass's snapshot (stages of 39ccf98 by hand)
     - top
     - sign-off run
     - -155.0
     - -31,890
     - -47.0
     - \-
     - 4,637 router violations; 120 groups of shorted nets in LVS
     - 59% utilization
     - top_signoff
   * - make top at 3354a5e (bus ports, restitched scan, false setup path from scan_in in func mode)
     - top
     - detailed route, fourth pass
     - +15.5
     - 0
     - +8.0
     - 0
     - 79,893, 31,563, 29,156 and 10,813 after the first four passes; stopped with the session
     - 59% utilization
     - top_signoff
   * - logic checks on that build's clock-tree database (--only gatesim,equiv,rtl)
     - top
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - gatesim 20 of 20, equiv 6 of 6, rtl 6 of 6 pass
     - top_signoff
   * - global route with M6 over the SRAMs at 0.30 (region), on the tree of make top at 3354a5e (by hand)
     - top
     - global route, stopped
     - \-
     - \-
     - \-
     - not reached: the sixteenth pass against overflow ran over 50 minutes on one thread
     - \-
     - \-
     - top_route_capacity
   * - clock tree on the estimate's M4 to M7 wire at 1.3 times, global route with M6 over the SRAMs at 0.05 (region; stages of 603dc1c by hand, from the scan database of make top at 3354a5e)
     - top
     - global route
     - -77.6 before repair
     - -29,954 before repair
     - -3.9 before repair
     - 0
     - \-
     - 59% utilization
     - top_route_capacity
   * - the same with M6 over the SRAMs at 0.25 (region), as 603dc1c sets it, and its detailed route
     - top
     - detailed route, tenth pass
     - -5.5
     - -7
     - +7.5
     - 0
     - 120,577, 32,514, 29,399 and 8,085 after the first four passes, 1,801 after the ninth, 1,570 after the tenth (island 966, east of it 528, west SRAMs 76); over the west SRAMs 196 after the fourth (4,924 in make top at 3354a5e); stopped with the session
     - 59% utilization
     - top_route_capacity
   * - extraction of the second route pass's snapshots of that route and of make top at 3354a5e (scripts/clock_arrivals.tcl)
     - top
     - extraction
     - \-
     - \-
     - \-
     - \-
     - clock arrivals +0.9 ps from the estimate on average (-39.7 to +22.3 ps), against +60.6 ps (+7.0 to +95.0 ps)
     - \-
     - top_route_capacity
   * - that route going on from its tenth pass in rounds 2 to 6 (top_route.tcl of f96a6d1 by hand, ROUTE_STRIP_PINS for one DRT-1231 pin, 12 threads), extracted
     - top
     - detailed route, 33 more passes
     - -115.5
     - -18,773
     - -22.2 (FF)
     - \-
     - 1,711 after the incremental pass, 722, 415, 360 and 319 after rounds 2 to 5, 305 when the deadline stopped it in round 6; 236 of them on M6 over the upper half of u_sram_wgt
     - 431 pins over the slew limit
     - top_eco
   * - ECO stage's Vt part on that route (top_eco.tcl of ea16829 by hand, ECO_PARTS=vt), then finish and GDS
     - top
     - ECO, finish
     - +4.7
     - 0
     - -15.3 (FF), +11.9 (SS)
     - \-
     - 305 router violations, unchanged
     - 4,873 cells to another Vt; 359 pins over the slew limit
     - top_eco
   * - ECO stage on the tenth pass's snapshot (ECO_PARTS=vt, then cells on its result)
     - top
     - ECO edits, before their route
     - +5.2
     - 0
     - +5.0 (FF, estimate)
     - \-
     - \-
     - 4,803 cells to another Vt, 36 slew buffers, 60 delay cells; no pin over the slew limit (estimate)
     - top_eco
   * - make top-groute at ea16829 (SRAM next to the island facing it in both groups, 9ba99f4)
     - top
     - global route, before repair
     - -67.1
     - -18,180
     - -9.4
     - 0
     - \-
     - 647 M6 guides across x = 520 um over the SRAM row (902 with the paired east group)
     - top_eco
   * - its repair (make top-groute at ea16829)
     - top
     - global route
     - +15.1
     - 0
     - +8.0
     - 0
     - \-
     - 2,194 slew buffers, 235 hold buffers
     - top_eco
   * - make tile at ea16829 (stale stamps), and its sign-off run (-j 4)
     - tile
     - sign-off run
     - +17.4
     - 0
     - +6.1
     - \-
     - \-
     - SIGNOFF PASS dne_tile, 27 passed; 3,381.6 um2 cells, 89,059 um wire
     - top_eco
   * - make top at c71a47f (M8 straps of 0.544 um at 7.272 um), global route before repair
     - top
     - global route, before repair
     - -64.9
     - -19,939
     - -5.6
     - 0
     - \-
     - wire length 2,944,988 um; 4,637 bins outside the macros at 100% or more; clock tree -19.8 ps, TNS -426 ps, hold -4.9 ps
     - top_mesh
   * - its repair (make top at c71a47f)
     - top
     - global route
     - +15.1
     - 0
     - +8.0
     - 0
     - \-
     - 2,503 slew buffers, 261 hold buffers
     - top_mesh
   * - its detailed route, seven passes of the router's schedule (make top at c71a47f, stopped)
     - top
     - detailed route, pass 6
     - \-
     - \-
     - \-
     - \-
     - 4,990 router violations
     - 1,402 of them on M6 over the west SRAMs' upper halves; 2 h 35 min, 40.3 GB peak
     - top_mesh
   * - that route going on from pass 6 in rounds (make top at c71a47f, ROUTE_STRIP_PINS for two DRT-1231 pins, stopped after three round passes)
     - top
     - detailed route, round 1
     - \-
     - \-
     - \-
     - \-
     - 4,052 router violations
     - 1,373 of them on M6 over the west SRAMs, unmoved; 288 of those against the supply stacks' M6 pads
     - top_mesh
   * - drop trial, spine and SRAM stacks with two cut rows on the grid (by hand, placement of c71a47f's build)
     - top
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - worst tile 1.19% VDD, 1.13% VSS (unchanged); worst SRAM 0.51%, cell 0.57% (0.33%, 0.40% with full arrays)
     - top_mesh
   * - make top at f63215b (two-row stacks on the grid), global route before repair
     - top
     - global route, before repair
     - -74.9
     - -16,748
     - -8.8
     - 0
     - \-
     - wire length 2,899,238 um; 43 min 22 s; clock tree -19.8 ps, TNS -426 ps, hold -4.9 ps
     - top_mesh
   * - its repair (make top at f63215b)
     - top
     - global route
     - +15.3
     - 0
     - +8.0
     - 0
     - \-
     - 2,174 slew buffers, 262 hold buffers
     - top_mesh
   * - its detailed route, first pass (make top at f63215b, stopped)
     - top
     - detailed route, pass 0
     - \-
     - \-
     - \-
     - \-
     - 97,272 router violations
     - 32 min, 12 threads
     - top_mesh
   * - make top at c6ecacf (west port fix), clock tree
     - top
     - clock tree
     - -39.7
     - -275
     - -17.6
     - \-
     - \-
     - synthesis 59,347 cells; 701 s
     - top_fixed_port
   * - its global route, before repair (make top at c6ecacf)
     - top
     - global route, before repair
     - -93.5
     - -20,593
     - -9.0
     - 0
     - \-
     - wire length 2,900,691 um; 32 min 15 s
     - top_fixed_port
   * - its repair, second pass (make top at c6ecacf, stopped on overflow)
     - top
     - global route repair, second pass
     - -18.8
     - -18.8
     - +8.0
     - GRT-0116 after the second pass's incremental route
     - \-
     - 2,072 slew and 387 hold buffers
     - top_fixed_port
   * - the same, with a whole route of the design after the second pass (stages of a870c60)
     - top
     - global route repair
     - -388.0
     - -12,313
     - -3.5
     - 0
     - \-
     - the route stage's floor check stopped at -106.8 ps in func
     - top_fixed_port
   * - its repair in one pass (stages of ef9d819)
     - top
     - global route repair, first pass
     - -41.9
     - -3,824
     - +2.3
     - 0
     - \-
     - 2,072 slew and 371 hold buffers
     - top_fixed_port
   * - its detailed route, first pass (make top at ef9d819, RTL of c6ecacf)
     - top
     - detailed route, pass 0
     - \-
     - \-
     - \-
     - \-
     - 93,566 router violations (18,034 M6 shorts)
     - 26 min, 12 threads, 37.7 GB peak
     - top_fixed_port
   * - its detailed route, second pass (make top at ef9d819, stopped)
     - top
     - detailed route, pass 1
     - \-
     - \-
     - \-
     - \-
     - 29,328 router violations
     - 28 min, 12 threads, 39.8 GB peak
     - top_fixed_port
   * - that route going on in rounds from pass 1 (make top at 8fc77ce, ROUTE_FROM, ROUTE_AT_DEADLINE=finish)
     - top
     - detailed route, round 2
     - \-
     - \-
     - \-
     - \-
     - 980 router violations after 13 passes (894 in the window builder's cluster, 22 on M6 over the west SRAMs)
     - 1 h 39 min, 12 threads, 43.2 GB peak
     - top_fixed_port
   * - its ECO, swaps and edits on the route's extraction (make top at adf5cc4)
     - top
     - ECO, before its route
     - -19.1
     - -19
     - +5.1
     - \-
     - \-
     - 3,352 Vt swaps, 19 slew buffers, 37 delay cells (estimate); the route of the edits stopped twice on DRT-1231
     - top_fixed_port
   * - its ECO with the swaps alone, finish, GDS and views (make top at a2610c0, ECO_PARTS=vt)
     - top
     - final
     - -19.1
     - -19
     - -4.9
     - \-
     - 980 router violations
     - finish 141 s, GDS 63 s, views 70 to 89 s a corner
     - top_fixed_port
   * - its sign-off run (make signoff-run-top at a2610c0)
     - top
     - sign-off run
     - -19.1
     - -19
     - -4.9
     - \-
     - DRC 8 of 11 items fail, LVS 115 shorts
     - IR drop 1.46% and 1.13% (pass); 116 slew pins at SS; flat timing -29.6 ps
     - top_fixed_port
   * - global route repair on this machine (make top at 6e8597a, the stages of fe31e28)
     - top
     - global route, repaired
     - -17.0
     - -191
     - -6.1
     - none
     - \-
     - 1,807 s
     - top_two_session_route
   * - its route, schedule to pass 1, rounds in a second session (make top at 6e8597a, ROUTE_AT_DEADLINE=finish)
     - top
     - detailed route, round 2
     - \-
     - \-
     - \-
     - \-
     - 861 router violations after 11 repair passes (732 over the west SRAMs, 129 in the window builder's cluster)
     - schedule about 74 min, rounds 7,113 s, 12 threads, 42.5 GB peak
     - top_two_session_route
   * - its ECO with the swaps alone, finish, GDS and views (make top at 6e8597a, ECO_PARTS=vt)
     - top
     - final
     - -69.9
     - -833
     - -20.4 (FF)
     - \-
     - 861 router violations
     - ECO 1,495 s, finish 189 s, GDS 76 s, views 112 to 143 s a corner
     - top_two_session_route
   * - global route and its repair (make top at 90d5845, single-cut supply stacks)
     - top
     - global route, repaired
     - -21.3
     - -288
     - +3.2
     - none
     - \-
     - global route 34 min 29 s, repair 1,629 s
     - top_single_cut_stacks
   * - its route from the pass 1 snapshot, stopped by hand (make top at 90d5845)
     - top
     - detailed route, 4 repair passes
     - \-
     - \-
     - \-
     - \-
     - 1,309 router violations (892 over the west SRAMs, 382 in the window builder's cluster)
     - schedule 73 min, rounds 4,985 s to the stop, 40.8 GB peak
     - top_single_cut_stacks
