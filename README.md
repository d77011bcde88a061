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
tile is signed off at its level: built by `make tile` at commit `6af7951`
(flow scripts of `b06a42a`), its sign-off run printed `SIGNOFF PASS
dne_tile: 26 passed` (`runs/tile_signoff.txt`). The top is through
placement, scan, its clock tree (a trunk of the project's own, an H-tree
to a tap at each tile column, `flow/scripts/clock_trunk.tcl`, with a branch
balance by delay buffers) and its global route and repair: on the global
route's estimate, setup +15.4 ps, TNS 0 and hold +8.0 ps (`make
top-groute` at `068ed4f`). Its detailed route is the next work: the
route of that database ended its first pass at 120,823 violations,
and its congestion map shows one cluster of the top's cells packed to 66%
cell area, where the global route ran at 82 to 92% usage
(`runs/top_backend.rst`, `runs/top_congestion_068ed4f.png`). The top's
placement density is now 0.40 (`95ecb7c`), and the top is being rebuilt
from synthesis with it; its figures below are still those of the 0.60
placement. GDS and the top's sign-off run follow the detailed route. Figures come
from the runs named beside them (records in `runs/`): the tile's from that
make build, the top's from the runs of commits `f3eff40`, `ef96eba` and
`068ed4f` as marked, the bench's from `675c621`. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty;
the top's figures rest on the tile's timing views and the SRAMs'
typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| tile clock | 943 ps, setup and hold at every corner and mode | setup +17.9 ps, hold +6.5 ps (sign-off, extracted) | `signoff run --record`, make-built tile |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (942 s) | `signoff run --record` on the make-built tile of `6af7951` |
| tile clock slew | at most 60 ps at SS (the flow's limit) | worst 44.6 ps at SS, 37.6 ps at FF; scan-enable pins at most 45.2 ps at FF | `make clock-check-tile` |
| top clock | 943 ps | after the clock tree and repair WNS -1.3 ps, TNS -1.7 ps, hold -1.5 ps (placement estimate); after the global route and its repair WNS +15.4 ps, TNS 0, hold +8.0 ps (route estimate; -48.4 ps, -2,843 ps and -13.1 ps before repair) | `make top-cts` at `ef96eba`; `make top-groute` at `068ed4f` |
| top clock tree | balanced registers, tiles early by their insertion delay | registers 640 to 780 ps from the port (mean 717.8 ps, standard deviation 7.6 ps), tile pins 540.5 to 556.2 ps, SRAMs 710.1 to 724.8 ps; on the global route 614.3 to 737.7 ps, mean 701.4 ps, standard deviation 9.3 ps | `make top-cts` at `ef96eba`; `make top-groute` at `068ed4f` |
| top port registers | within sign-off's bound of the mean clock arrival | 202 port registers; after the tree the farthest is -13.7 ps from the mean (placement estimate), -14.9 ps at the global route stage's port step | `make top-cts` at `ef96eba`, `make top-groute` at `068ed4f` |
| top global route | no overflow | none, after 10 extra passes, clock nets on M4 to M7, timing-aware layer assignment (route stage 3,979 s, repair stage 1,049 s) | `make top-groute` at `068ed4f` |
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
tree, its global route without overflow and with setup and hold met on
the route's estimate, and the project's own sign-off checks with `make
signoff` (`flow/signoff.mk`).

Open (each miss of a sign-off check is a row of `signoff/pending`): the
top's detailed route. A trial route of the trunk's tree (before repair)
had 76,651 violations after the router's first pass and about 40,000
after its second and third, most of them end-of-line keep-out and shorts
on M2 and M4 and cut spacing on V3 and V4; the route of the repaired
database ended its first pass at 120,823 (`runs/top_backend.rst`).
The congestion map (`make top-congestion`) places the cause in one packed
cluster of the top's cells; the rebuild at placement density 0.40 is the
next test of that, judged at its global route. Behind that: the top's GDS,
sign-off run, flat timing, IR drop, layout picture and a whole `make
signoff`; the top's own cell count over the sign-off size bar; the die
outline at 2.62:1; one top mutant survives (the stream buffer's fourth
word, which the design never fills, `runs/mutant_survivors.rst`); the
bench runs take about 45 to 63 s against an aim of 40 s.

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
