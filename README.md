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

The block is not signed off. The RTL is frozen at commit `675c621`. The
tile is signed off at its level. Since the shared stage setup changed in
`603dc1c`, its stamps were stale and `make tile` rebuilt it (tile flow as
in `ea16829`): its sign-off run printed `SIGNOFF PASS dne_tile: 27 passed`
with setup +17.4 ps and hold +6.1 ps. The build is not byte for byte the
earlier one of `f330bb6` (+17.9 ps and +6.5 ps, `runs/tile_signoff.txt`),
though its flow scripts are functionally the same; that cause was not
traced (`runs/top_eco.rst`, "The tile built again").

The top has been through every stage by hand, on a route that is not yet
clean. The first whole sign-off run, on an earlier tree's route at 4,637
router violations, is in `runs/top_signoff.rst`; its flow faults are fixed.
The estimate's clock wire and M6 over the west SRAMs followed
(`runs/top_route_capacity.rst`): with the clock layers' capacitance at 1.3
times the platform's for the estimates, the tree keeps its balance after
extraction (+0.9 ps on average against +60.6 ps), and with part of M6
over the SRAMs kept free in the global route, the west SRAMs no longer
hold the route's last violations.

This session's route (`runs/top_eco.rst`) went on from the tenth pass of
that route (stages of `603dc1c`, from the scan database of make top at
`3354a5e`), in rounds of repair passes: 1,570 violations became 305 after
33 more passes (3 h 25 min, 12 threads). 236 of them stand on M6 over the
upper half of the weight SRAM, whose pins faced away from the island: the
east group's pairing had turned them toward `u_sram_l3_0`, and its
traffic with the island crossed the macro on M6. The floorplan now turns
the SRAM next to the island toward it in both groups (`9ba99f4`); that
floorplan has not yet been routed.

Extracted, that route missed setup by 115.5 ps (TNS -18.8 ns, the east
SRAMs' write data), hold by 9.0 ps at SS and 22.2 ps at FF, and 431 pins
stood over the slew limit, while the global route stage's repair had
left -5.5 ps on its estimate. An ECO stage on the routed database, judged
on its own extraction, now sits between the route and finish
(`flow/scripts/top_eco.tcl`, `ea16829`). Its first part swaps Vt flavours,
which keeps every wire: on this route it gave setup +4.7 ps, TNS 0, hold
+11.9 ps at SS and -15.3 ps at FF, with 359 pins still over the slew
limit. Its second part places slew buffers and delay cells and routes
them; on the tenth pass's snapshot its edits left no pin over the slew
limit and hold +5.0 ps at FF before their route, which has not run. The
sign-off run on the route with the Vt part is in
`runs/top_eco.rst`, "Sign-off run".

The route stage now goes on by itself after a stop: it keeps its
snapshots with its stamp, and run again on the same inputs it resumes
from the latest in rounds (not yet run under make). `make top-groute` at
`ea16829` rebuilt the top with the new floorplan up to the global route
(`runs/top_eco.rst`, "make top with the new floorplan").

The last sign-off run also showed two faults of the flow. The mesh's 1.6
um M8 straps left an M6 pad over the deck's width at every stack, and a
static drop of 2.55% at the tiles' pin centres; M8 now has 0.544 um straps
at 7.272 um, a quarter pitch either side of those centres (`c71a47f`; 1.19%
on VDD and 1.13% on VSS in by-hand trials, `runs/top_mesh.rst`). And the
ECO stage's extraction had dropped the router's 236,246 patches from the
database that it then wrote; it now extracts in a session of its own
(`9e8744e`). `make top` at `c71a47f` rebuilt the top from synthesis: after
the global route's repair, setup +15.1 ps, TNS 0 and hold +8.0 ps on the
estimate, as on the build of `ea16829`. Its detailed route stood at 4,990
violations after seven passes of the router's schedule (2 h 35 min, 12
threads), 1,402 of them on M6 over the upper halves of the west group's
SRAMs; it was stopped there and goes on from its snapshot in rounds when
make runs it again (`runs/top_mesh.rst`).

Resumed under make, that route passed its incremental pass after two
scan-enable pins without access points were named in `ROUTE_STRIP_PINS`,
and fell to 4,052 violations in three round passes, but its 1,373 M6
markers over the west SRAMs did not move (the earlier mesh's route had 98
there, on the same west floorplan). 288 of them lay against the M6 pads of
the supply stacks from the M5 straps to M8: full cut arrays made pads 500
to 522 nm tall off the M6 track grid, three times as many as with the old
mesh. The spine's and the SRAMs' stacks now have two cut rows with their M6
and M7 pads on the grid (`f63215b`; 3 M6 tracks a stack instead of 9 to
10; by-hand drop trial: tiles unchanged, worst SRAM 0.51%, worst cell
0.57%). `make top` at `f63215b` rebuilt the top from the power grid: clock
tree as before (-19.8 ps, TNS -426 ps, hold -4.9 ps), global route without
overflow in 43 min 22 s (-74.9 ps, TNS -16.7 ns, hold -8.8 ps before repair;
2,899,238 um), after repair +15.3 ps, TNS 0, hold +8.0 ps; its detailed
route stood at 97,272 violations after its first pass (113,552 on the
build of `c71a47f`), was stopped there to end the session, and goes on
from that snapshot when make runs it again.

![routed top after 33 more passes and the ECO's Vt swaps](runs/top_route_c5_eco.png)

Figures come from the runs named beside them (records in `runs/`): the
tile's from the make build of `ea16829` unless marked, the top's from the runs of commits
`39b5e99`, `8c5e887`, `8c5f6c9`, `39ccf98`, `3354a5e`, `603dc1c`, `f96a6d1`, `ea16829`, `c71a47f` and `f63215b` as marked, the bench's
from `675c621`. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 30 ps setup uncertainty; the top's figures rest on the tile's
timing views and the SRAMs' typical-only view.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile clock | 943 ps, setup and hold at every corner and mode | setup +17.4 ps, hold +6.1 ps (sign-off, extracted; +17.9 and +6.5 ps on the build of `f330bb6`) | `signoff run -j 4` on the tile of `make tile` at `ea16829` |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (on the tile of `make tile` at `ea16829`; before, on that of `f330bb6`, with the figures of `runs/tile_signoff.txt`) | `signoff run signoff/dne_tile.toml -j 4`, `runs/top_eco.rst` |
| top sign-off | SIGNOFF PASS | not signed off; on the route after 33 more passes (305 router violations) with the ECO's Vt swaps, setup met in every mode and corner, clocks, power, gatesim, equiv and rtl pass; hold -15.3 ps at FF (11 endpoints), 265 pins over the slew limit at SS, static IR drop 2.55% against 2%, crossings on `scan_in` (listed since), DRC and LVS (37 shorts) fail; routing, levels, goals and record had not ended (`runs/top_eco.rst`, "Sign-off run"); the earlier run on the ninth pass of another tree in `runs/top_signoff.rst` | `signoff run -j 8` by hand on the layout of `ea16829`'s ECO and finish |
| tile clock slew | at most 60 ps at SS (the flow's limit) | worst 44.6 ps at SS, 37.6 ps at FF; scan-enable pins at most 45.2 ps at FF | `make clock-check-tile` on the build of `f330bb6` |
| top clock | 943 ps | after the clock tree and repair WNS -21.7 ps, TNS -70 ps, hold +5.1 ps (placement estimate); after the global route and its repair WNS +15.4 ps, TNS 0, hold +8.0 ps (route estimate; -271.4 ps, -25,437 ps and -9.8 ps before repair); extracted after the ninth route pass WNS -155.0 ps, TNS -31.9 ns (844 endpoints), hold -47.0 ps at SS and -39.9 ps at FF; on the heavier clock-layer estimate of `603dc1c`, after the global route and its repair, WNS -5.5 ps, TNS -7 ps, hold +7.5 ps | tree, route and repair stages of `8c5f6c9`, run by hand on the scan database of `39b5e99`; extracted figures from the sign-off run in `runs/top_signoff.rst`; the last by hand (`runs/top_route_capacity.rst`) |
| top clock tree | balanced registers, tiles early by their insertion delay | on the global route 785.5 to 857.4 ps from the port, mean 830.0 ps, standard deviation 7.6 ps (1st to 99th percentile 816.6 to 846.0 ps); extracted after the ninth route pass 59.3 ps later on average (derated), 9.8 to 100.4 ps by register | as above |
| top clock tree on the heavier estimate | extracted arrivals as balanced | register, SRAM and tile clock pins at SS (derated): estimate mean 978.5 ps, standard deviation 18.9 ps; extracted after the second route pass 979.4 ps, 22.5 ps, +0.9 ps on average (-39.7 to +22.3 ps by pin); make build of `3354a5e` by the same scripts +60.6 ps (+7.0 to +95.0 ps), extracted deviation 27.2 ps | stages of `603dc1c` by hand on the scan database of `make top` at `3354a5e`, `runs/top_route_capacity.rst` |
| top clock slew | at most 60 ps at every clock pin (sign-off's limit at the typical corner) | on the global route worst 51.2 ps at the typical corner and 57.8 ps at SS, none over 60 ps (185 over it on the tree of `39b5e99`); extracted after the ninth route pass 15 register clock pins over, worst 76.2 ps | as above, read outside the flow one corner a session; extracted from the sign-off run |
| top port registers | within sign-off's bound of the mean clock arrival | 202 port registers; the farthest -10.5 ps from the mean after the tree, -10.1 ps at the global route stage's port step; extracted after the ninth route pass 108 of 232 beyond the 47.15 ps bound, worst 55.3 ps | as above |
| top global route | no overflow | none, clock nets on M4 to M7, timing-aware layer assignment; 31,966 gcells outside the macros at 90% usage or more; with part of M6 over the SRAMs kept free (`603dc1c`), none in 47 min 30 s, and 703 guides on M6 across `u_sram_l2_2` against 1,025 | as above; the last by hand (`runs/top_route_capacity.rst`) |
| top detailed route | no violation | 305 router violations after 33 passes more than the tenth of `603dc1c`'s route, 236 of them on M6 over the weight SRAM, whose floorplan is changed since (`9ba99f4`, not yet routed) | `top_route.tcl` of `f96a6d1` by hand, `runs/top_eco.rst` |
| top timing after the route | setup and hold met at every corner | extracted: setup -115.5 ps, TNS -18.8 ns, hold -22.2 ps at FF, 431 pins over the slew limit; after the ECO's Vt swaps setup +4.7 ps, TNS 0, hold +11.9 ps at SS and -15.3 ps at FF, 359 pins over the slew limit (the ECO's own two-corner session) | `top_eco.tcl` of `ea16829` by hand, `runs/top_eco.rst` |
| top global route, new floorplan | no overflow, timing nearly met | none in 42 min 54 s; before repair WNS -67.1 ps, after it +15.1 ps, TNS 0, hold +8.0 ps (route estimate); 647 M6 guides across the weight SRAM against 902 | `make top-groute` at `ea16829`, `runs/top_eco.rst` |
| top global route, two-row stacks | no overflow, timing nearly met | none in 43 min 22 s; before repair WNS -74.9 ps, TNS -16.7 ns, hold -8.8 ps; after it +15.3 ps, TNS 0, hold +8.0 ps (route estimate); 753 and 771 nets with M6 guides over the SRAM row across x = 170 and 210 um before repair (congestion map `runs/top_congestion_f63215b.png`) | `make top` at `f63215b`, `runs/top_mesh.rst` |
| layer-two segment time | 216 cycles | 216 (`FIGURE row_cycles`) | bench `test=workload` |
| plane interval, 16 tiles | 6,180 cycles (specification) | 6,180 (`FIGURE plane_cycles`) | bench `test=workload` |
| latency, last tap to east port | at most 22 cycles | 19 worst (18/18/19/19 by beat), 21 with two spine stages | `make latency` |
| cells | about 400,000 placed | 441,607 placed (16 x 23,416 + 66,951, before scan and the tree) | cell counts |
| top's own cells | 32,000 (sign-off limit, 1.5 x for synthesis) | 57,140 synthesized | cell counts |
| tile outline | 1.5:1, 60% start, pins on the spine edge | 87.7 x 58.3 um, 59.4% start, every pin on the south edge | floorplan check |
| die outline | about 3:1 | 736.1 x 280.8 um, 2.62:1 | top placement |
| channels between tiles | at most 10 um | 4.32 um | top placement |
| SLVT share | at most 25% per level | tile 6.1% (routed, build of `f330bb6`), top 7.3% (route of `runs/top_eco.rst` after the ECO's Vt swaps) | `make vt-share` (tile); `scripts/vt_share.tcl` by hand (top) |
| static IR drop | tile 1.0%, top 2.0% | tile passes sign-off's check; top 2.55% on VDD and 2.11% on VSS on the by-hand route with the ECO's Vt swaps; with the M8 straps of `c71a47f`, 1.19% and 1.13% in by-hand trials, not yet judged by sign-off | sign-off runs; `runs/top_eco.rst`, `runs/top_mesh.rst` |
| scan shift | every chain flushes | tile: 4 chains of 600 or 601 pass (build of `f330bb6`); top: 16 chains of 3,179 or 3,180 pass on a development placement (now 3,244 or 3,245) | `scripts/scan_shift.sh` |
| coverage, mutants | 90% lines and branches | top 99.8% lines, 99.7% branches, mutants 96.7% (control 100%) | `make function-top` |

Closed: the specification and interface, the design review table, the
bit-exact model and its cases, the full RTL of both levels (frozen), the
testbenches, the latency and four-state reset checks, both levels through
placement, the tile through routing, GDS, views and a sign-off run that
prints SIGNOFF PASS, the top's scan chains, its clock trunk and balanced
tree, its global route without overflow and with setup and hold met on
the route's estimate, an ECO stage on the routed top judged on its own
extraction, the stages after the route (finish, extraction, GDS with a
check of every block's place), whole sign-off runs of the top on route
snapshots (setup and the clocks check met on the last one), and the
project's own sign-off checks with `make signoff` (`flow/signoff.mk`).

Open (each miss of a sign-off check is a row of `signoff/pending`):

- The top's detailed route on the new floorplan and mesh. The by-hand
  route of the paired east group stalled at 305 violations, 236 of them on
  M6 over the weight SRAM. On the floorplan that turns that SRAM toward
  the island, make's route (`c71a47f`) has no hot spot there but had one
  over the west group's SRAMs that its round passes did not move (1,373 of
  4,052). The supply stacks' M6 pads are smaller and on the grid since
  `f63215b`, whose make route has begun; whether the west SRAMs' markers
  clear is that route's question. `make top` goes on from its snapshots
  (in rounds after the router's schedule), then ECO, finish and GDS.
  Resuming, the router's incremental pass can stop on a pin without
  access point (DRT-1231, twice on the last resumption); `ROUTE_STRIP_PINS`
  names such pins. Passes take 12 to 40 minutes at twelve threads and up
  to 42 GB.
- The ECO's second part (slew buffers and delay cells, and their route)
  has run only up to its edits. Its extraction had dropped the router's
  patches from the database that it then wrote or routed (a trial of its
  route stood at 431,756 violations a tenth of the way in); it now
  extracts in a session of its own (`runs/top_mesh.rst`). On the tenth
  pass's snapshot its edits left no pin over the slew limit and hold +5.0 ps at FF on the estimate. After
  the Vt part alone, sign-off still finds hold -15.3 ps at FF on 11
  endpoints and 265 pins over the slew limit at SS.
- DRC on the routed top beyond the router's own violations: in the
  sampled windows of the last run, 8,887 M3 and 1,614 M2 corner-to-corner
  spacing markers, spread over the windows: the pads of V2 vias on
  diagonally neighbouring track points whose wires leave in opposite
  directions, 18 by 8 nm apart, made by the router itself; its own check
  (`drt::check_drc`) over a 10 um box reports none of the 131 M3 markers
  that the deck found there, so the router does not avoid them. No fix
  yet (keeping long nets off M2 and M3, or an ECO step that lengthens one
  pad of each pair, are untried). Of the 9 database shapes missing from
  the GDS, the one read is a wire end lost where the ECO's extraction had
  rewritten the wires, which it no longer does; the other eight were not
  read (`runs/top_mesh.rst`). The 736
  M6 maximum-width markers of that run came from the stacks under the
  1.6 um M8 straps; the mesh now has 0.544 um M8 straps (`c71a47f`), not
  yet judged by the deck.
- The top's static IR drop: 2.55% on VDD and 2.11% on VSS against 2% in
  the last sign-off run, at the tiles' pin centres, where the analysis
  feeds a hardened block's current into its 0.12 um M5 pins. With the new
  M8 straps a quarter pitch either side of those centres, by-hand trials
  gave 1.19% and 1.13% (`runs/top_mesh.rst`); the sign-off check has not
  run on them.
- LVS, routing and the other results of the top's sign-off run that
  depend on a clean route; its flat timing and a whole `make signoff`,
  which cannot end in one session from an empty folder (tile 45 min, top
  to the global route 100 min, route several hours): the route stage
  resumes from its snapshots across sessions, which has not run under
  make yet.
- The tile rebuilt by make at `ea16829` is not byte for byte the build of
  `f330bb6` (setup +17.4 ps against +17.9 ps), for a cause not traced.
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
| `make top` | the top through scan, clock tree, routing, ECO and GDS, after the tile |
| `make top-rudy`, `make top-congestion` | the placer's routing-demand map of the placed top, and the global router's congestion map, each as a picture, a CSV and a summary outside the macros |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every check of the project's own (`flow/signoff.mk`), summarized in `build/signoff/own_checks.txt` |

The top's route stage (`flow/scripts/top_route.tcl`) saves the database
after every pass of the router in `build/dne_top/route_snapshots`, with a
copy of its stamp. Run again by make on the same inputs, it goes on from
the latest snapshot in rounds of repair passes of
`flow/scripts/route_rounds.tcl`; `ROUTE_UNTIL` (a time of day) stops the
rounds ahead of a pass that would end after it, writes a checkpoint there
and fails the stage, so that the next run goes on from it. Run by hand with
`ROUTE_FROM` set to a snapshot, it goes on from it (with `ROUTE_ROUNDS`, for
example `"2 3"`, in those rounds); `ROUTE_STRIP_PINS` names pins whose nets
lose their wires first, for the router's stop `DRT-1231`.

`make top-eco` runs the ECO on the routed top (`flow/scripts/top_eco.tcl`):
Vt swaps judged on the layout's own extraction (made in a session of its
own by `flow/scripts/extract_spef.tcl`, since extraction drops the router's
patches from the database it runs on), then slew buffers and delay cells
and their route; `ECO_PARTS=vt` by hand stops after the swaps, which
change no wire. The finish stage reads its database.

The test command of the project is `make ci` (through `.ci/run`).

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface and the design review |
| `rtl/`, `models/` | RTL, one module per file, and the project's model of the SRAM macro |
| `model/`, `tests/cases/` | the bit-exact Python model and the cases it generates |
| `tb/` | testbenches and their run script |
| `flow/` | synthesis and physical design scripts, settings by level, constraints by mode |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and pictures |
