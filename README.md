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

The block is not signed off. The RTL, the model and the benches are
complete at full size (16 tiles), and both levels are placed at 943 ps. The
tile is routed, with two sign-off misses left; the top has been routed
globally only. The figures below come from commit `47c6836` and the runs
named beside them (records in `runs/`); every timing figure is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty,
with ideal clocks, and rests on the SRAMs' typical-only view, so it is an
estimate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| clock | 943 ps | tile WNS -5.9 ps, top WNS -43.0 ps (a scan input port; the top's own registers -7.5 ps) after placement | tile and top placement |
| top after global route | 943 ps, no overflow | WNS -236 ps, 1,513 overflowing gcells | top placement |
| layer-two segment time | 216 cycles | 216 (`FIGURE row_cycles`) | bench `test=workload` |
| plane interval, 16 tiles | 6,180 cycles (specification) | 6,180 (`FIGURE plane_cycles`) | bench `test=workload` |
| latency, last tap to east port | at most 22 cycles | 18 worst (17/17/18/18 by beat), 20 with two spine stages | `make latency` |
| cells | about 400,000 placed | 441,607 placed (16 x 23,416 + 66,951) | cell counts |
| top's own cells | 32,000 (sign-off limit, 1.5 x for synthesis) | 57,140 synthesized | cell counts |
| tile outline | 1.5:1, 60% start, pins on the spine edge | 87.7 x 58.3 um, 59.4% start, every pin on the south edge | floorplan check |
| die outline | about 3:1 | 736.1 x 280.8 um, 2.62:1 | top placement |
| channels between tiles | at most 10 um | 4.32 um | top placement |
| SLVT share | at most 25% per level | tile 1.1%, top 0.03% (placed) | placement reports |
| static IR drop | tile 1.0%, top 2.0% | tile passes sign-off's check; top not measured | tile back end |
| tile after routing | sign-off at every corner and mode | setup -32.9 ps (9 endpoints), 3 scan-enable pins 0.2 ps over the slew limit; hold, clocks, LVS, DRC, routing, equivalence, gate-level simulation, power and IR drop pass | tile back end |
| scan shift | every chain flushes | tile: 4 chains of 600 or 601 flops pass | `scripts/scan_shift.sh` |
| top after placement | routed and signed off | not routed in detail yet | |

Closed: the specification and interface, the design review table, the
bit-exact model and its cases, the full RTL of both levels, the testbenches
(all runs pass, with coverage and mutants above the bars in sign-off), the
latency and four-state reset checks, and both levels through placement with
WNS better than -47 ps.

Open (each miss of a sign-off check is a row of `signoff/pending`): the
tile's setup miss and scan-enable slew after routing, for which an ECO stage
(`flow/scripts/eco.tcl`, record `runs/tile_eco.rst`) repairs the estimate
but has not yet finished detailed routing, so the make flow still ends at
the routed layout; the top's own cell
count over the sign-off size bar; the die outline at 2.62:1; the top's
global-route overflow, clock tree, routing, GDS and sign-off run; flat
timing across the levels, IR drop and the top's hand-off views; the bench
runs take about 60 s together against an aim of 40 s; two top mutants
survive (the fourth word of the stream buffer, which no case fills,
since the layer-one reads leave the stream enough free cycles that it never
gets four words ahead, and the
SRAM wrapper's test-mode gate, which functional runs hold off and the SRAM
wrapper bench covers).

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
