# Brookite-DNE

Brookite-DNE is a 3-D denoising convolution engine for low-dose CT, built as
an ASAP7 hard macro for one clock at 943 ps (1.06 GHz). It runs a residual
network of three fused 3x3x3 convolution layers (1 to 16, 16 to 16 and 16 to
1 channels) over halo-extended bricks of 16 x 16 voxels, stepping along z,
and adds the input voxel back at 16 bits. Sixteen copies of one hardened
tile, each with 32 INT8 multipliers in four lanes, sit in two rows on either
side of a spine that holds nine 256 x 256 SRAMs and the control. Voxels,
configuration and weights arrive on a 64-bit AXI4-Stream at the west edge,
and results leave on a 64-bit valid-only stream at the east edge.

![placed top level](runs/top_placement.png)

## Status

The block is not signed off. The RTL was frozen at commit `675c621` and
has changed once since: `c6ecacf` holds packet headers at the west port on
`s_axis_tready` itself (`runs/west_port_holds.rst`).
The tile's RTL is unchanged.

The tile is signed off at its level. Rebuilt by `make tile` from an empty
build folder at `5270f66` (tile inputs as at `ea16829` and unchanged since), its
sign-off run printed `SIGNOFF PASS dne_tile: 27 passed` with setup +17.9 ps
and hold +6.5 ps, the figures of the build of `f330bb6`
(`runs/tile_signoff.txt`).

This machine is new, and its build folder began empty. `make tile` at
`f3ba9ff` rebuilt the tile, and its sign-off run again printed `SIGNOFF
PASS dne_tile: 27 passed` with the same figures (setup +17.861 ps, hold
+6.52 ps). `make top` on this machine (flow of `6e8597a`,
`runs/top_two_session_route.rst`) repeated the last build's stages to the
global route and its repair to the unit (-17.02 ps, TNS -191 ps, hold
-6.05 ps after repair), then ran the router's schedule to its pass 1 in
one session and the repair rounds from its snapshot in a second: the
incremental pass left 27,289 violations (48,889 when run in the
schedule's own session on `fe31e28`'s build), and 11 repair passes took
the route to 861 by its deadline (980 after 13 on `c6ecacf`'s build).
Most of the 861 are M6 shorts and spacing over the west SRAMs
`u_sram_l2_2` and `u_sram_l2_3`; the window builder's cluster keeps 129.
The ECO's Vt swaps on the layout's extraction left setup -69.9 ps (TNS
-832.6 ps) and hold +9.8 ps at SS and -20.4 ps at FF; finish and GDS
followed. Its sign-off DRC run (`runs/top_drc_6e8597a.txt`) found
the supply stacks redrawn in `5b0f2bc` clean in the deck's 430 sampled
windows (no V7 enclosure marker, against 1,780 on `c6ecacf`'s layout);
every marker left stands at the route's violations.

The 732 violations over the west SRAMs come from the supply stacks of
`5b0f2bc`: their 132 nm M6 pads, off the M6 tracks, close five tracks
each by the kit's spacing table, where M6 is the only horizontal layer
(`runs/top_single_cut_stacks.rst`). `90d5845` gives the spine's and SRAMs'
stacks one cut a layer on the M6 and M7 tracks, with one-track pads
checked at each of the 5,924 stacks, which leaves 1,288 free M6 tracks
over the two west SRAMs against 1,198. `make top` at `90d5845` reran from
the grid stage: global route without overflow (34 min 29 s), -21.3 ps,
TNS -288 ps and hold +3.2 ps after its repair. Its route, stopped by hand
after four repair passes (1,309 violations against 1,448 at that pass on
`6e8597a`'s stages), still had 892 markers over the west SRAMs (832 on
`6e8597a`'s), so the pads alone do not explain that hot spot. The sign-off
DRC has not yet seen the new stacks.

`make top` (flow of `a2610c0`, RTL of `c6ecacf`) rebuilt the top from synthesis with the changed RTL and took it
to GDS (`runs/top_fixed_port.rst`): clock tree -39.7
ps; global route without overflow, -41.9 ps after its repair; the detailed
route, going on in rounds from its second pass, ended at its deadline after
13 passes with 980 router violations, 894 of them in the window builder's
cluster, the west SRAMs' M6 hot spot of earlier routes being gone; the ECO's
Vt swaps on the layout's extraction (its slew buffers and delay cells could
not be routed: the router stopped twice on DRT-1231); finish and GDS. Its sign-off run (`runs/top_fixed_port.rst`, "Sign-off run") found
setup -19.1 ps at SS on one SRAM-to-window-builder path, hold -4.9 ps at
FF (7 endpoints), 116 pins over the slew limit at SS, static IR drop 1.46%
and 1.13% (passes), DRC failing at the spine's supply stacks
(V5 spacing, V7 enclosure) and at the route's violations, and LVS on 115
shorts from those violations; flat timing of both levels found -29.6 ps on
a reset path into a tile. No `make signoff` has run both levels to GDS.

The last sign-off run before it (`runs/top_eco.rst`, "Sign-off run") was on
a by-hand route of an earlier floorplan and mesh.

The top's hand-off views (LEF, and Liberty at the slow, typical and fast
corners) are written by make from its final layout (`make top-views`), and
`doc/integration.rst` holds the integration notes. They have been written
from two final layouts of the top, neither with a clean route: that of
`make top` at `a2610c0` (RTL of `c6ecacf`, setup -19.1 ps after the ECO's
swaps) and that of `make top` at `6e8597a` (setup -69.9 ps); no router has yet reached the abstract's
pins under its cover.

![routed top of the make build of c6ecacf's RTL: route ended at 980 router violations, ECO swaps only](runs/top_final_c6ecacf.png)

Figures come from the runs named beside them (records in `runs/`): the
tile's from the make build at `5270f66` (tile inputs as at `ea16829`)
unless marked, the top's from the runs of commits `39b5e99`,
`8c5e887`, `8c5f6c9`, `39ccf98`, `3354a5e`, `603dc1c`, `f96a6d1`,
`ea16829`, `c71a47f`, `f63215b`, `c6ecacf`, `a2610c0`, `fe31e28`, `f3ba9ff`, `6e8597a` and `90d5845` as marked, the bench's from
`a84c23c`. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 30 ps setup uncertainty; the top's figures rest on the tile's
timing views and the SRAMs' typical-only view.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile clock | 943 ps, setup and hold at every corner and mode | setup +17.9 ps, hold +6.5 ps (sign-off, extracted; the same on the build of `f330bb6`, +17.4 and +6.1 ps on the make build of `ea16829`) | `signoff run -j 4` on the tile of `make tile`, `runs/tile_signoff.txt` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (the make build at `5270f66`; before, on the builds of `f330bb6` and `ea16829`) | `signoff run signoff/dne_tile.toml -j 4`, `runs/tile_signoff.txt` |
| top sign-off | SIGNOFF PASS | not signed off; on make's layout of the west port fix (route ended at 980 router violations, ECO swaps only): setup -19.1 ps at SS (one endpoint), hold -4.9 ps at FF (7), 116 pins over the slew limit at SS, 3 clock pins over the clock slew limit at TT, DRC at the spine's supply stacks and the route's violations, LVS on 115 shorts, routing on the route's violations, record without a row for the top; gatesim, equiv, rtl, crossings and 17 more checks pass, and the static IR drop is within its limit (its check failed only on the stale pending row) (`runs/top_fixed_port.rst`, "Sign-off run"; excerpt `runs/top_signoff_c6ecacf.txt`); earlier runs in `runs/top_eco.rst` and `runs/top_signoff.rst`; DRC alone on make's layout of `6e8597a` (route ended at 861 violations): the redrawn supply stacks clean, 12 of 15 items failing at the route's violations (`runs/top_drc_6e8597a.txt`) | `make signoff-run-top` at `a2610c0` on the layout of `make top`; `signoff run --only drc` at `6e8597a` |
| tile clock slew | at most 60 ps at SS (the flow's limit) | worst 44.6 ps at SS, 37.6 ps at FF; scan-enable pins at most 45.2 ps at FF | `make clock-check-tile` on the build of `f330bb6` |
| top clock | 943 ps | after the clock tree and repair WNS -21.7 ps, TNS -70 ps, hold +5.1 ps (placement estimate); after the global route and its repair WNS +15.4 ps, TNS 0, hold +8.0 ps (route estimate; -271.4 ps, -25,437 ps and -9.8 ps before repair); extracted after the ninth route pass WNS -155.0 ps, TNS -31.9 ns (844 endpoints), hold -47.0 ps at SS and -39.9 ps at FF; on the heavier clock-layer estimate of `603dc1c`, after the global route and its repair, WNS -5.5 ps, TNS -7 ps, hold +7.5 ps | tree, route and repair stages of `8c5f6c9`, run by hand on the scan database of `39b5e99`; extracted figures from the sign-off run in `runs/top_signoff.rst`; the last by hand (`runs/top_route_capacity.rst`) |
| top clock tree | balanced registers, tiles early by their insertion delay | on the global route 785.5 to 857.4 ps from the port, mean 830.0 ps, standard deviation 7.6 ps (1st to 99th percentile 816.6 to 846.0 ps); extracted after the ninth route pass 59.3 ps later on average (derated), 9.8 to 100.4 ps by register | as above |
| top clock tree on the heavier estimate | extracted arrivals as balanced | register, SRAM and tile clock pins at SS (derated): estimate mean 978.5 ps, standard deviation 18.9 ps; extracted after the second route pass 979.4 ps, 22.5 ps, +0.9 ps on average (-39.7 to +22.3 ps by pin); make build of `3354a5e` by the same scripts +60.6 ps (+7.0 to +95.0 ps), extracted deviation 27.2 ps | stages of `603dc1c` by hand on the scan database of `make top` at `3354a5e`, `runs/top_route_capacity.rst` |
| top clock slew | at most 60 ps at every clock pin (sign-off's limit at the typical corner) | on the global route worst 51.2 ps at the typical corner and 57.8 ps at SS, none over 60 ps (185 over it on the tree of `39b5e99`); extracted after the ninth route pass 15 register clock pins over, worst 76.2 ps | as above, read outside the flow one corner a session; extracted from the sign-off run |
| top port registers | within sign-off's bound of the mean clock arrival | 202 port registers; the farthest -10.5 ps from the mean after the tree, -10.1 ps at the global route stage's port step; extracted after the ninth route pass 108 of 232 beyond the 47.15 ps bound, worst 55.3 ps | as above |
| top global route | no overflow | none, clock nets on M4 to M7, timing-aware layer assignment; 31,966 gcells outside the macros at 90% usage or more; with part of M6 over the SRAMs kept free (`603dc1c`), none in 47 min 30 s, and 703 guides on M6 across `u_sram_l2_2` against 1,025 | as above; the last by hand (`runs/top_route_capacity.rst`) |
| top detailed route | no violation | make top at `6e8597a`: 861 router violations after 11 repair passes from the router's pass 1 in a second session, 732 of them over the west SRAMs (615 on M6), 129 in the window builder's cluster (x 260 to 400 um, y 80 to 180 um) (`runs/top_two_session_route.rst`); make top of the west port fix: 980 router violations after 13 round passes from the router's second pass (29,328 there), 894 of them in the window builder's cluster, 22 on M6 over the west SRAMs (1,373 on `c71a47f`'s route); before, 305 after 33 passes more than the tenth of `603dc1c`'s route on an earlier floorplan (`runs/top_eco.rst`) | `make top` at `8fc77ce` (RTL of `c6ecacf`), `runs/top_fixed_port.rst` |
| top timing after the route | setup and hold met at every corner | make build of the west port fix, extracted: setup -90.8 ps, TNS -12.4 ns, hold -10.8 ps at FF, 229 pins over the slew limit; after the ECO's Vt swaps -19.1 ps, TNS -19.1 ps, hold +8.8 ps at SS and -4.9 ps at FF, 174 pins over (the ECO's own two-corner session; sign-off agrees on setup and hold); flat timing of both levels -29.6 ps at the slow corner on a reset path into a tile | `make top` at `a2610c0`, `make flat-timing`, `runs/top_fixed_port.rst` |
| top global route, new floorplan | no overflow, timing nearly met | none in 42 min 54 s; before repair WNS -67.1 ps, after it +15.1 ps, TNS 0, hold +8.0 ps (route estimate); 647 M6 guides across the weight SRAM against 902 | `make top-groute` at `ea16829`, `runs/top_eco.rst` |
| top global route, two-row stacks | no overflow, timing nearly met | none in 43 min 22 s; before repair WNS -74.9 ps, TNS -16.7 ns, hold -8.8 ps; after it +15.3 ps, TNS 0, hold +8.0 ps (route estimate); 753 and 771 nets with M6 guides over the SRAM row across x = 170 and 210 um before repair (congestion map `runs/top_congestion_f63215b.png`) | `make top` at `f63215b`, `runs/top_mesh.rst` |
| top build of the west port fix | no overflow, timing nearly met | clock tree -39.7 ps, TNS -275 ps, hold -17.6 ps; global route without overflow in 32 min 15 s, -93.5 ps, TNS -20.6 ns, hold -9.0 ps before repair; repair's second pass reached -18.8 ps on one endpoint, then kept overflow in its incremental route (GRT-0116); the stage now ends after its first pass (`ef9d819`), which stood at -41.9 ps, TNS -3.8 ns, hold +2.3 ps | `make top` at `c6ecacf`, `runs/top_fixed_port.rst` |
| layer-two segment time | 216 cycles | 216 (`FIGURE row_cycles`) | bench `test=workload` |
| plane interval, 16 tiles | 6,180 cycles (specification) | 6,180 (`FIGURE plane_cycles`) | bench `test=workload` |
| latency, last tap to east port | at most 22 cycles | 19 worst (18/18/19/19 by beat), 21 with two spine stages | `make latency` |
| cells | about 400,000 placed | 441,607 placed (16 x 23,416 + 66,951, before scan and the tree) | cell counts |
| top's own cells | 32,000 (sign-off limit, 1.5 x for synthesis) | 59,347 synthesized (58,117 for the RTL before the west port fix, same tools) | `build/dne_top/reports/synth_cells.txt` of `make top` at `c6ecacf` |
| tile outline | 1.5:1, 60% start, pins on the spine edge | 87.7 x 58.3 um, 59.4% start, every pin on the south edge | floorplan check |
| die outline | about 3:1 | 736.1 x 280.8 um, 2.62:1 | top placement |
| channels between tiles | at most 10 um | 4.32 um | top placement |
| SLVT share | at most 25% per level | tile 6.1% (routed, build of `f330bb6`), top 7.3% (route of `runs/top_eco.rst` after the ECO's Vt swaps) | `make vt-share` (tile); `scripts/vt_share.tcl` by hand (top) |
| static IR drop | tile 1.0%, top 2.0% | tile passes sign-off's check; top 1.46% on VDD and 1.13% on VSS, passing, on make's layout of the west port fix (2.55% and 2.11% on the earlier by-hand route with the old M8 straps) | sign-off runs; `runs/top_fixed_port.rst`, `runs/top_eco.rst` |
| scan shift | every chain flushes | tile: 4 chains of 600 or 601 pass (build of `f330bb6`); top: 16 chains of 3,245 pass (scan database of `make top` at `c6ecacf`, netlist written by hand) | `scripts/scan_shift.sh` |
| coverage, mutants | 90% lines and branches | top 99.5% lines, 98.3% branches (the port slice's skid register is never filled), mutants 96.7% (control 100%) | `signoff run signoff/dne_top.toml --only design,bench,coverage,mutants -j 4` on the bench and RTL of `a84c23c`, `runs/west_port_holds.rst` |

Closed: the specification and interface, the design review table, the
bit-exact model and its cases, the full RTL of both levels (frozen, with one
change since for the west port's header holds, `c6ecacf`), the testbenches,
the latency and four-state reset checks (run again on the changed RTL), both
levels through placement, the tile through routing, GDS, views and a
sign-off run that prints SIGNOFF PASS, the top's scan chains, its clock
trunk and balanced tree, its global route without overflow, an ECO stage on
the routed top judged on its own extraction, the stages after the route
(finish, extraction, GDS with a check of every block's place, and now the
top's abstract and Liberty views), `make top` from synthesis to GDS and
views on the changed RTL, whole sign-off runs of the top (the last on that
build; its static IR drop passes), the project's
own sign-off checks with `make signoff` (`flow/signoff.mk`), and the
integration notes (`doc/integration.rst`).

Open (each miss of a sign-off check is a row of `signoff/pending`):

- The top's route of `6e8597a` (two sessions, schedule to pass 1) ended
  at its deadline with 861 violations after 11 repair passes, falling by
  1 to 5% a pass at the end (`runs/top_two_session_route.rst`). 732 of
  them stand over `u_sram_l2_2` and `u_sram_l2_3` (615 on M6). The
  single-cut stacks of `90d5845`, made for those markers, did not lower
  the count there at the fourth repair pass (892 against 832); the cause
  is not known (`runs/top_single_cut_stacks.rst`). The new stacks have
  not been through the sign-off DRC and drop checks.
- The ECO's cell edits have not run since `b6f779b` (placement padding at
  their legalisation, against DRT-1231 stops at scan pins) and `83baf4f`
  (a DRT-0206 stop now strips the broken nets and starts again); this
  build's ECO made Vt swaps only and left setup -69.9 ps and hold
  -20.4 ps at FF on its extraction.
- The window builder's island: at global route its cluster's horizontal
  layers are full (M6 92%, M4 77% of their tracks) while M5 and M7 carry
  21% and 27%, and half of its horizontal wire is nets of 60 to 150 um
  behind repair buffers of many buses crossing west to east
  (`runs/top_island_demand.rst`). With the partial blockage of
  `eaa6773` the cluster kept 129 of this build's route violations,
  against 894 on `c6ecacf`'s build without it. A
  floorplan that takes buses out of the cluster (the weight SRAM beside
  the decoder, the spine's drive registers apart from the window builder)
  is not tried, and changes the plan of record.
- Sign-off DRC of that layout: 12 of 15 items fail, all at the route's
  violations (M6 spacing, width and bends, M4 bends, V4, V5 and V6
  spacing); that layout's two-row supply stacks passed in the sampled
  windows. The
  other sign-off checks of the top were last run on `c6ecacf`'s layout.
- The top's layout of the changed RTL is not clean (`runs/top_fixed_port.rst`).
  Its route ended at its deadline with 980 router violations, 894 of them
  in the window builder's cluster (x 280 to 340 um, y 80 to 120 um), on
  that block's clock-gate enables, repair buffers and supply rails. The
  route's repair rounds (`flow/scripts/route_rounds.tcl`) now survive a
  stop on a pin without an access point (DRT-1231) in any pass
  (`1944824`), four times at most; a pin that stops them again is not
  cured by stripping its net. Passes take 4 to 28 minutes at twelve
  threads and up to 44 GB. A whole `make signoff` has not run.
- The ECO's edits (19 slew buffers, 37 delay cells) have not been routed:
  their route's incremental pass spread the route's 980 violations to
  10,758 in the window builder's cluster (cause not traced), and the route
  stopped twice on DRT-1231. The ECO has since had a sizing step and a
  clock-driver step (`b890a64`, `fe31e28`; on the build of `fe31e28` its
  extraction went from -76.4 to -21.9 ps after the swaps), but that
  build's ECO route failed on DRT-0206 (`runs/top_cluster_build.rst`),
  which the rounds now handle (`83baf4f`, not yet met in a run).
- Clock slew at TT: 3 clock pins over 60 ps on the routed layout (68.4 ps
  at `m_axis_tuser_reg/CLK`), cause not traced; flat timing of both
  levels -29.6 ps on a reset path from the spine into a tile, which the
  top's timing with the tile's views does not show.
- A router reaching the top abstract's pins under its M1 to M8 cover was
  not tried.
- The west port: if the stream buffer ever filled, its term would reach
  `s_axis_tready` two beats late (the buffer never fills in the search of
  `runs/mutant_survivors.rst`); the bench's check of `tready` within
  packets covers packets that write no stream words, not planes
  (`runs/west_port_holds.rst`).
- The tile's make build at `ea16829` gave setup +17.4 ps against +17.9 ps
  on the builds of `f330bb6` and `5270f66`, for a cause not traced.
- The top's own cell count over the sign-off size bar (pending row); the
  die outline at 2.62:1; one top mutant survives (the stream buffer's
  fourth word, which the design never fills,
  `runs/mutant_survivors.rst`); the bench runs take about 45 to 63 s
  against an aim of 40 s.

## Using the repository

Tools: the sign-off command `signoff` (the project's sign-off; only its
verdict SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks that `.ci/run` calls: model tests, generated cases, benches, coverage and mutants of both levels, the tile through placement, early sign-off of both levels and the floorplan check |
| `make test` | model tests, the case check and every bench run |
| `make tile-place`, `make top-place` | a level through placement, one checkpoint per stage under `build/LEVEL/` |
| `make tile`, `make signoff-tile` | the tile through scan, clock tree, routing, GDS and views, and its whole sign-off run |
| `make latency`, `make four-state` | the latency check over every voxel of the workload, and the four-state reset check |
| `make top` | the top through scan, clock tree, routing, ECO, GDS and its hand-off views, after the tile |
| `make top-views` | the top's abstract (`build/dne_top/views/dne_top.lef`) and its Liberty views at the slow, typical and fast corners from its final layout, one corner a session; the netlist, SPEF and SDC are `build/dne_top/6_final.v`, `.spef` and `.sdc` |
| `make top-rudy`, `make top-congestion` | the placer's routing-demand map of the placed top, and the global router's congestion map, each as a picture, a CSV and a summary outside the macros |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every check of the project's own (`flow/signoff.mk`), summarized in `build/signoff/own_checks.txt` |

The top's route stage (`flow/scripts/top_route.tcl`) runs in two
sessions: the router's schedule, passes 0 to 2 from the global route, and
then rounds of repair passes of `flow/scripts/route_rounds.tcl` from the
schedule's last snapshot. It saves the database after every pass of the
schedule in `build/dne_top/route_snapshots`, with a copy of its stamp. Run
again by make on the same inputs, it goes on from the latest snapshot in
rounds; `ROUTE_UNTIL` (a time of day) stops the
rounds ahead of a pass that would end after it, writes a checkpoint there
and fails the stage, so that the next run goes on from it; with
`ROUTE_AT_DEADLINE=finish` it writes that checkpoint and ends the stage as
after its last round (antennas, names, fill), so that make goes on to the
ECO, finish, GDS and views of a layout whose route is not clean. Run by hand with
`ROUTE_FROM` set to a snapshot, it goes on from it (with `ROUTE_ROUNDS`, for
example `"2 3"`, in those rounds); `ROUTE_STRIP_PINS` names pins whose nets
lose their wires first, for the router's stop `DRT-1231`.

`make top-eco` runs the ECO on the routed top (`flow/scripts/top_eco.tcl`):
Vt swaps judged on the layout's own extraction (made in a session of its
own by `flow/scripts/extract_spef.tcl`, since extraction drops the router's
patches from the database it runs on), then slew buffers and delay cells
and their route; `ECO_PARTS=vt` by hand stops after the swaps, which
change no wire, `ECO_PARTS=route` goes on from the edits' database
(`6_3_eco_edits.odb`) with only the route, for a route that stopped on
`DRT-1231` (with `ROUTE_STRIP_PINS`), and `ECO_UNTIL` (a time of day) ends
the ECO's repair rounds ahead of a pass that would end after it. The finish stage reads its database.

The test command of the project is `make ci` (through `.ci/run`).

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, the design review and the integration notes |
| `rtl/`, `models/` | RTL, one module per file, and the project's model of the SRAM macro |
| `model/`, `tests/cases/` | the bit-exact Python model and the cases it generates |
| `tb/` | testbenches and their run script |
| `flow/` | synthesis and physical design scripts, settings by level, constraints by mode |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and pictures |
