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
tile is signed off at its level: rebuilt by `make tile` at commit
`f330bb6` from an empty build folder on a new machine (its RTL and flow
scripts are those of `b06a42a`), its sign-off run printed `SIGNOFF PASS
dne_tile: 27 passed` with the same figures as the earlier run of
`6af7951` (`runs/tile_signoff.txt`). Its GDS was streamed again by the
GDS stage of `ee2df58`, which places blocks and macros itself, and the
sign-off run on it printed `SIGNOFF PASS dne_tile: 27 passed` with the
same figures.

The top has been through every stage once, on a route that is not clean.
The stages after the route and the whole sign-off command ran by hand on
the snapshot of the ninth pass of the current tree's route (4,637 router
violations, stages of `8c5f6c9` up to the route, of `39ccf98` after it):
finish, extraction, GDS and the layout picture take about six minutes,
and the sign-off run found what is listed in `runs/top_signoff.rst`.
Four of its failures came from the flow and are fixed (ports split into
bits by the top's synthesis, half of the top's scan flops ahead of each
tile, the south row of tiles misplaced in the GDS, nets named like
instances in the SPEF and in Yosys). What is left is the route itself
(its shorts fail LVS, DRC and the routing check), timing after the route
(setup -155.0 ps at SS, mostly at the write data of `u_sram_l3_1` and
`u_sram_l3_2`, hold -47.0 ps, 611 pins over the slew limit, 108 of 232
port registers beyond the skew bound). The `rtl` check failed on the
same tile pins as the equivalence check, and passes without that
difference in separate runs. The clock arrivals grew by 59 ps on average
from the global route's estimate to the extracted layout, by 71 ps in
the window builder and by 4 to 8 ps at the east SRAMs, so the tree that
was balanced on the estimate is skewed after the route. `make top` at
`3354a5e` rebuilt the top with the fixes, and on its clock-tree database
the gatesim, equiv and rtl checks pass (`runs/top_signoff.rst`, "Logic
checks on the fixed flow"). Its global route and repair met setup on the
route's estimate (WNS +15.5 ps, TNS 0, hold +8.0 ps), and its detailed
route stood at 10,813 violations after its fourth pass (79,893 after the
first) when the session ended, close to the route of the same floorplan
before the fixes.

Two changes followed, measured against that build
(`runs/top_route_capacity.rst`). The estimate's wire on the clock
layers M4 to M7 was light: long clock nets extracted at 1.26 to 1.36
times the global route's estimate. The settings now raise that
capacitance by 1.3 for the estimates, and the tree built on it kept its
balance through the route: on the extracted snapshot of the second route
pass, the clock arrivals moved from the estimate by +0.9 ps on average
(-39.7 to +22.3 ps by pin) against +60.6 ps (+7.0 to +95.0 ps) in the make
build, and the east SRAMs' clock pins stand 8 to 39 ps before the
registers' mean instead of up to 50 ps. The global route also keeps part
of M6 over the SRAMs free, which took a third of the M6 traffic off the
west SRAMs. Rerouted by hand from the make build's scan database with
these stages (`603dc1c`), the route stood at 120,577, 32,514, 29,399 and
8,085 violations after its first four passes (make build: 79,893, 31,563,
29,156 and 10,813), and at 1,801 after its ninth (the earlier tree's
route: 4,637) and 1,570 after its tenth. Over the west SRAMs, where the
earlier route stalled, 76 are left; the window builder's cluster in the
island holds 966, and 528 stand east of the island, most on M6 over the
weight SRAM. The route was stopped there with the session.

![routed top, ninth pass](runs/top_route_pass8.png)

Figures come from the runs named beside them (records in `runs/`): the
tile's from that make build, the top's from the runs of commits
`39b5e99`, `8c5e887`, `8c5f6c9`, `39ccf98`, `3354a5e` and `603dc1c` as marked, the bench's
from `675c621`. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 30 ps setup uncertainty; the top's figures rest on the tile's
timing views and the SRAMs' typical-only view.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile clock | 943 ps, setup and hold at every corner and mode | setup +17.9 ps, hold +6.5 ps (sign-off, extracted) | `signoff run --record`, make-built tile |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (361 s at -j 8; again on the GDS streamed by `ee2df58`) | `make signoff-run-tile` on the tile of `make tile` at `f330bb6` |
| top sign-off | SIGNOFF PASS | not signed off; on the ninth route pass `SIGNOFF FAIL dne_top (not signed off): 16 passed`, with gatesim, power, ir, equiv and rtl failing on flow faults fixed since, and routing, lvs, drc, electrical, slack and clocks on the route and its timing | `signoff run` by hand, `runs/top_signoff.rst` |
| tile clock slew | at most 60 ps at SS (the flow's limit) | worst 44.6 ps at SS, 37.6 ps at FF; scan-enable pins at most 45.2 ps at FF | `make clock-check-tile` |
| top clock | 943 ps | after the clock tree and repair WNS -21.7 ps, TNS -70 ps, hold +5.1 ps (placement estimate); after the global route and its repair WNS +15.4 ps, TNS 0, hold +8.0 ps (route estimate; -271.4 ps, -25,437 ps and -9.8 ps before repair); extracted after the ninth route pass WNS -155.0 ps, TNS -31.9 ns (844 endpoints), hold -47.0 ps at SS and -39.9 ps at FF; on the heavier clock-layer estimate of `603dc1c`, after the global route and its repair, WNS -5.5 ps, TNS -7 ps, hold +7.5 ps | tree, route and repair stages of `8c5f6c9`, run by hand on the scan database of `39b5e99`; extracted figures from the sign-off run in `runs/top_signoff.rst`; the last by hand (`runs/top_route_capacity.rst`) |
| top clock tree | balanced registers, tiles early by their insertion delay | on the global route 785.5 to 857.4 ps from the port, mean 830.0 ps, standard deviation 7.6 ps (1st to 99th percentile 816.6 to 846.0 ps); extracted after the ninth route pass 59.3 ps later on average (derated), 9.8 to 100.4 ps by register | as above |
| top clock tree on the heavier estimate | extracted arrivals as balanced | register, SRAM and tile clock pins at SS (derated): estimate mean 978.5 ps, standard deviation 18.9 ps; extracted after the second route pass 979.4 ps, 22.5 ps, +0.9 ps on average (-39.7 to +22.3 ps by pin); make build of `3354a5e` by the same scripts +60.6 ps (+7.0 to +95.0 ps), extracted deviation 27.2 ps | stages of `603dc1c` by hand on the scan database of `make top` at `3354a5e`, `runs/top_route_capacity.rst` |
| top clock slew | at most 60 ps at every clock pin (sign-off's limit at the typical corner) | on the global route worst 51.2 ps at the typical corner and 57.8 ps at SS, none over 60 ps (185 over it on the tree of `39b5e99`); extracted after the ninth route pass 15 register clock pins over, worst 76.2 ps | as above, read outside the flow one corner a session; extracted from the sign-off run |
| top port registers | within sign-off's bound of the mean clock arrival | 202 port registers; the farthest -10.5 ps from the mean after the tree, -10.1 ps at the global route stage's port step; extracted after the ninth route pass 108 of 232 beyond the 47.15 ps bound, worst 55.3 ps | as above |
| top global route | no overflow | none, clock nets on M4 to M7, timing-aware layer assignment; 31,966 gcells outside the macros at 90% usage or more; with part of M6 over the SRAMs kept free (`603dc1c`), none in 47 min 30 s, and 703 guides on M6 across `u_sram_l2_2` against 1,025 | as above; the last by hand (`runs/top_route_capacity.rst`) |
| layer-two segment time | 216 cycles | 216 (`FIGURE row_cycles`) | bench `test=workload` |
| plane interval, 16 tiles | 6,180 cycles (specification) | 6,180 (`FIGURE plane_cycles`) | bench `test=workload` |
| latency, last tap to east port | at most 22 cycles | 19 worst (18/18/19/19 by beat), 21 with two spine stages | `make latency` |
| cells | about 400,000 placed | 441,607 placed (16 x 23,416 + 66,951, before scan and the tree) | cell counts |
| top's own cells | 32,000 (sign-off limit, 1.5 x for synthesis) | 57,140 synthesized | cell counts |
| tile outline | 1.5:1, 60% start, pins on the spine edge | 87.7 x 58.3 um, 59.4% start, every pin on the south edge | floorplan check |
| die outline | about 3:1 | 736.1 x 280.8 um, 2.62:1 | top placement |
| channels between tiles | at most 10 um | 4.32 um | top placement |
| SLVT share | at most 25% per level | tile 6.1% (routed), top 1.1% (development run) | `make vt-share` |
| static IR drop | tile 1.0%, top 2.0% | tile passes sign-off's check; top not measured (the check stopped on the netlist's split ports) | tile back end; `runs/top_signoff.rst` |
| scan shift | every chain flushes | tile: 4 chains of 600 or 601 pass; top: 16 chains of 3,179 or 3,180 pass on a development placement (now 3,244 or 3,245) | `scripts/scan_shift.sh` |
| coverage, mutants | 90% lines and branches | top 99.8% lines, 99.7% branches, mutants 96.7% (control 100%) | `make function-top` |

Closed: the specification and interface, the design review table, the
bit-exact model and its cases, the full RTL of both levels (frozen), the
testbenches, the latency and four-state reset checks, both levels through
placement, the tile through routing, GDS, views and a sign-off run that
prints SIGNOFF PASS, the top's scan chains, its clock trunk and balanced
tree with every clock pin under the slew limit on the route's estimate,
its global route without overflow and with setup and hold met on
the route's estimate, the stages after the route (finish, extraction,
GDS with a check of every block's place) and a whole sign-off run of the
top on a route snapshot, and the project's own sign-off checks with `make
signoff` (`flow/signoff.mk`).

Open (each miss of a sign-off check is a row of `signoff/pending`):

- The top's detailed route. The ninth pass of the earlier tree's route
  ended at 4,637 violations, most of them M6 shorts over `u_sram_l2_2`,
  where the west SRAM group's buses cross the SRAMs on their only
  horizontal layer. With part of M6 over the SRAMs kept free in the global
  route, that region held 76 of 1,570 violations after the tenth pass;
  the window builder's cluster in the island holds 966, falling by about
  20% a pass, and 528 stand east of the island, most on M6 over
  `u_sram_wgt`, which the decoder's weight write bus and the east group's
  buses cross, falling by 4% over the last passes. The route on the
  current stages was stopped with the session after its tenth pass.
  Passes take 8 to 43 minutes at twelve threads. A route can go on from a saved pass
  (`ROUTE_FROM`, with `ROUTE_ROUNDS` for rounds of repair passes).
  Changes left for the cluster reach the placement or the RTL (where each
  tile's 64 bits of the window are selected); none has been tried.
- Timing after the route. On the earlier tree, balanced on the light
  estimate, setup missed by 155 ps at the east SRAMs' write data, hold by
  47 ps in the collector, and the port registers spread beyond the skew
  bound. The tree on the heavier estimate keeps its balance after
  extraction, but timing on a finished route of it has not been read.
  The heavier estimate makes short nets too heavy: the decoder's and the
  stream input's clock pins come out 20 to 28 ps earlier than estimated.
  On the earlier route the scan enable of the window builder's clock
  gates reached 438 ps of slew, 611 pins over the limit in all; the
  repair on the heavier estimate placed 2,474 buffers against slew
  (982 before).
- The top's sign-off run on a clean route, its flat timing and IR drop,
  and a whole `make signoff`.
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
| `make top` | the top through scan, clock tree, routing and GDS, after the tile |
| `make top-rudy`, `make top-congestion` | the placer's routing-demand map of the placed top, and the global router's congestion map, each as a picture, a CSV and a summary outside the macros |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every check of the project's own (`flow/signoff.mk`), summarized in `build/signoff/own_checks.txt` |

The top's route stage (`flow/scripts/top_route.tcl`) saves the database
after every pass of the router in `build/dne_top/route_snapshots`. Run by
hand with `ROUTE_FROM` set to such a snapshot, it goes on from it; with
`ROUTE_ROUNDS` as well (for example `"2 3"`), it runs those rounds of
repair passes of `flow/scripts/route_rounds.tcl` instead of the router's
whole schedule, and stops ahead of a pass that would end after
`ROUTE_UNTIL` (a time of day).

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
