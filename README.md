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
`6af7951` (`runs/tile_signoff.txt`). The top is through placement, scan,
its clock tree (a trunk of the project's own, an H-tree to a tap at each
tile column, `flow/scripts/clock_trunk.tcl`, with clock nets split below
a slew target, `flow/scripts/clock_split.tcl`, and a branch balance by
delay buffers) and its global route and repair, where setup is +15 ps,
TNS 0 and hold +8.0 ps on the route's estimate and no clock pin is over
60 ps at the typical corner (185 were before the split). Its detailed
route is the open item. Every placement tried so far has ended the
router's first pass at 72,000 violations or more, most of them in the
window builder's cluster in the island, end-of-line keep-out on M2 and
M4 there, and shorts on M6 over the SRAMs nearest the island. With the
earlier tree the second pass ended at 25,908. The route stage now
saves the database after every pass, so a route can go on in a later
session (`runs/top_backend.rst`, `runs/top_congestion_8c5e887.png`).
The route of the current tree, run by hand with the stages of
`8c5f6c9`, stood at 80,252 violations after its first pass, 9,703 after
its fourth and 4,637 after its ninth, falling by 4% a pass at the end,
with most of what was left on M6 over `u_sram_l2_2`; it was still
running when the session ended. GDS and the top's sign-off run follow
the detailed route. Figures come from the runs named
beside them (records in `runs/`): the tile's from that make build, the
top's from the runs of commits `39b5e99`, `8c5e887` and `8c5f6c9` as marked, the
bench's from `675c621`. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 30 ps setup uncertainty; the top's figures rest on
the tile's timing views and the SRAMs' typical-only view, so they are
estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile clock | 943 ps, setup and hold at every corner and mode | setup +17.9 ps, hold +6.5 ps (sign-off, extracted) | `signoff run --record`, make-built tile |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (361 s at -j 8) | `make signoff-run-tile` on the tile of `make tile` at `f330bb6` |
| tile clock slew | at most 60 ps at SS (the flow's limit) | worst 44.6 ps at SS, 37.6 ps at FF; scan-enable pins at most 45.2 ps at FF | `make clock-check-tile` |
| top clock | 943 ps | after the clock tree and repair WNS -21.7 ps, TNS -70 ps, hold +5.1 ps (placement estimate); after the global route and its repair WNS +15.4 ps, TNS 0, hold +8.0 ps (route estimate; -271.4 ps, -25,437 ps and -9.8 ps before repair) | tree, route and repair stages of `8c5f6c9`, run by hand on the scan database of `39b5e99` |
| top clock tree | balanced registers, tiles early by their insertion delay | on the global route 785.5 to 857.4 ps from the port, mean 830.0 ps, standard deviation 7.6 ps (1st to 99th percentile 816.6 to 846.0 ps) | as above |
| top clock slew | at most 60 ps at every clock pin (sign-off's limit at the typical corner) | on the global route worst 51.2 ps at the typical corner and 57.8 ps at SS, none over 60 ps (185 over it on the tree of `39b5e99`) | as above, read outside the flow one corner a session |
| top port registers | within sign-off's bound of the mean clock arrival | 202 port registers; the farthest -10.5 ps from the mean after the tree, -10.1 ps at the global route stage's port step | as above |
| top global route | no overflow | none, clock nets on M4 to M7, timing-aware layer assignment; 31,966 gcells outside the macros at 90% usage or more | as above |
| layer-two segment time | 216 cycles | 216 (`FIGURE row_cycles`) | bench `test=workload` |
| plane interval, 16 tiles | 6,180 cycles (specification) | 6,180 (`FIGURE plane_cycles`) | bench `test=workload` |
| latency, last tap to east port | at most 22 cycles | 19 worst (18/18/19/19 by beat), 21 with two spine stages | `make latency` |
| cells | about 400,000 placed | 441,607 placed (16 x 23,416 + 66,951, before scan and the tree) | cell counts |
| top's own cells | 32,000 (sign-off limit, 1.5 x for synthesis) | 57,140 synthesized | cell counts |
| tile outline | 1.5:1, 60% start, pins on the spine edge | 87.7 x 58.3 um, 59.4% start, every pin on the south edge | floorplan check |
| die outline | about 3:1 | 736.1 x 280.8 um, 2.62:1 | top placement |
| channels between tiles | at most 10 um | 4.32 um | top placement |
| SLVT share | at most 25% per level | tile 6.1% (routed), top 1.1% (development run) | `make vt-share` |
| static IR drop | tile 1.0%, top 2.0% | tile passes sign-off's check; top not measured | tile back end |
| scan shift | every chain flushes | tile: 4 chains of 600 or 601 pass; top: 16 chains of 3,179 or 3,180 pass on a development placement (now 3,244 or 3,245) | `scripts/scan_shift.sh` |
| coverage, mutants | 90% lines and branches | top 99.8% lines, 99.7% branches, mutants 96.7% (control 100%) | `make function-top` |

Closed: the specification and interface, the design review table, the
bit-exact model and its cases, the full RTL of both levels (frozen), the
testbenches, the latency and four-state reset checks, both levels through
placement, the tile through routing, GDS, views and a sign-off run that
prints SIGNOFF PASS, the top's scan chains, its clock trunk and balanced
tree with every clock pin under the slew limit on the route's estimate,
its global route without overflow and with setup and hold met on
the route's estimate, and the project's own sign-off checks with `make
signoff` (`flow/signoff.mk`).

Open (each miss of a sign-off check is a row of `signoff/pending`): the
top's detailed route. Its first pass has stood at 72,145 violations or
more on every placement tried so far (120,823 at density 0.60), the
ninth pass of the current tree's route ended at 4,637, most of them
M6 shorts and spacing over `u_sram_l2_2`, where the west SRAM group's
buses cross the SRAMs on their only horizontal layer, and a whole route
takes longer than a working session: the first passes over the top take
31 to 36 minutes at twelve threads and the later ones 14 to 24, and a route that goes on from a saved pass first spends three
passes in the router's incremental mode, which change little. The global
route's map (`reports/groute_congestion.txt`, written by the route stage)
and the router's report after each pass (`scripts/drc_summary.py`) place
the cause in the traffic along the spine: the horizontal layers carry
36 to 39% of their tracks and the vertical ones 3 to 20%, and the hot
squares are the window builder's cluster and the west SRAM group's buses
over M6. The changes that are left reach the floorplan or the RTL (the
SRAM groups' arrangement and orientation, the spine's height, or where
each tile's 64 bits of the window are selected); none has been tried.
Behind the route: the top's GDS, sign-off run, flat
timing, IR drop, layout picture and a whole `make signoff`; the top's own
cell count over the sign-off size bar; the die outline at 2.62:1; one top
mutant survives (the stream buffer's fourth word, which the design never
fills, `runs/mutant_survivors.rst`); the bench runs take about 45 to 63 s
against an aim of 40 s. The clock tree stage now stops on any clock pin
over 60 ps at SS on the placement estimate, which also covers the clone
of a clock gate that the tree builder once left without a tree; its clock
figures are estimates until the route is extracted.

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
