Brookite-DNE specification
==========================

Brookite-DNE is a 3-D denoising convolution engine for low-dose CT. It runs a
residual network of three fused 3x3x3 convolution layers over halo-extended
bricks of voxels: layer one maps one input channel to 16 feature channels,
layer two maps 16 channels to 16, and layer three maps 16 channels to one,
whose result is added back to the input voxel. The engine is an ASAP7 hard
macro with one clock, ``clk``, at 943 ps (1.06 GHz). It has two levels. The
tile, ``dne_tile``, holds 32 INT8 multipliers and is placed 16 times. The top,
``dne_top``, holds the stream ports, the control, nine SRAMs and the tiles.
The ports, packets and status are given in Interface.

Data and arithmetic
-------------------

Voxels are signed 16-bit and weights signed 8-bit. An output brick is 16 x 16
voxels in x and y and ``D`` planes deep. Each layer trims one voxel from
every side, so a plane is 22 x 22 at the input, 20 x 20 after layer one,
18 x 18 after layer two and 16 x 16 after layer three, and a brick needs
``D + 6`` input planes.

Planes are numbered by the input plane at their centre. Layer one computes
planes 1 to ``D + 4``, layer two planes 2 to ``D + 3`` and layer three planes
3 to ``D + 2``. Plane ``c`` of a layer is computed from planes ``c - 1`` to
``c + 1`` of the layer before. Output plane ``o`` of the brick is layer-three
plane ``o + 3``.

The taps of a 3x3x3 window are numbered ``k = 9 dz + 3 dy + dx``. For output
voxel (x, y) of plane ``c``, tap ``k`` reads voxel (x + dx, y + dy) of plane
``c - 1 + dz`` of the layer's input.

========  ============================================  =====================
Layer     Sum over the 27 taps and the input channels   Result
========  ============================================  =====================
one       ``w1[co][k] * v[dz][y+dy][x+dx]``             ``relu8(rq(acc, s1))``
two       ``w2[co][ci][k] * a1[dz][y+dy][x+dx][ci]``    ``relu8(rq(acc, s2))``
three     ``w3[ci][k] * a2[dz][y+dy][x+dx][ci]``        ``sat16(sat16(rq(acc, s3)) + v[3][y+3][x+3])``
========  ============================================  =====================

Here ``v`` is the input brick, ``a1`` and ``a2`` the unsigned 8-bit outputs
of layers one and two, ``co`` and ``ci`` the output and input channels (0 to
15) and ``s1`` to ``s3`` the configured shifts. The residual term of layer
three is the input voxel at the centre of the window, (x + 3, y + 3) of input
plane ``c``.

Each multiplier takes a signed 8-bit weight and a 9-bit signed activation.
Layer one takes a voxel as two bytes, the high byte sign-extended and the low
byte zero-extended, and the first adder level of each lane forms
``high * 256 + low`` from the two products, which equals the product with the
whole voxel. Layers two and three take each activation zero-extended.

Every lane accumulates one dot product a cycle as
``acc = sat32((first ? 0 : acc) + dot)``, a 32-bit signed sum that saturates
at every step. The dot product of one cycle is at most 28 bits wide.

Requantization ``rq(acc, s)`` is an arithmetic right shift by ``s`` with
round half to even: with ``f = acc >>> s`` and ``r`` the ``s`` bits shifted
out, the result is ``f + 1`` when ``r > 2^(s-1)``, or when ``r = 2^(s-1)``
and ``f`` is odd, and ``f`` otherwise (``s = 0`` returns ``acc``).
``relu8`` clamps to 0..255 and ``sat16`` to -32768..32767.

The Python model in ``model/`` computes every layer bit-exactly in this way
and also models the ports (packets in, result beats and status replies out).

Schedule
--------

The engine steps along z. Step ``s`` computes layer-one plane ``s + 3``, then
layer-two plane ``s + 1``, then layer-three plane ``s``, in that order. Layer
one thus runs one plane ahead of what layer two needs next. A brick has the
steps ``s = -2`` to ``D + 2``. A layer whose plane lies outside its range in a
step is left out of that step, so the first three steps run layer one alone
and the last runs layers two and three.

A plane is processed in segments of ``TILES`` output voxels in raster order,
one voxel per tile, and a segment wraps from the end of one row into the
next. A segment is processed in runs, one for each group of four output
channels. In a run every tile computes its voxel for four output channels,
one on each lane, and every lane takes one dot product a cycle.

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments (16 tiles)
     - Taps a cycle
     - Cycles a run
     - Runs
     - Cycles a plane
   * - one
     - 25
     - 4 taps, 2 bytes each
     - 7
     - 4
     - 700
   * - two
     - 21
     - 8 input channels of one tap
     - 54
     - 4
     - 4,536
   * - three
     - 16
     - 8 input channels of one tap, lane 0
     - 54
     - 1
     - 864

Layer one takes taps ``4c`` to ``4c + 3`` in cycle ``c`` of a run, and the
slot of tap 27 carries zero. Layers two and three take, in cycle ``c`` of a
run, window ``w = c / 6`` (with ``dz = w / 3`` and ``dy = w mod 3``), tap
``dx = (c mod 6) / 2`` and channel group ``g = c mod 2`` (input channels
``8g`` to ``8g + 7``). A layer-two segment takes 216 cycles, the segment time
of the engine.

Runs and segments of a layer follow each other with no idle cycle. Between
the last tap of one layer and the first tap of the next there is a fixed gap,
which lets the previous layer's ring writes land and the next layer's first
window load.

================================  ======
Gap                               Cycles
================================  ======
layer one to layer two            24
layer two to layer three          24
layer three to next layer one     32
================================  ======

The same gaps apply where a step leaves out a layer: 24 cycles between two
layers of one step, and 32 cycles from the last tap of a step to the first
tap of the next. With every input plane present in time, a full step takes
``700 + 4536 + 864 + 24 + 24 + 32 = 6180`` cycles with 16 tiles, and output
planes leave 6,180 cycles apart. This interval is the figure
``plane_cycles`` of the sustained workload. A step waits before layer one
until input plane ``s + 4`` is in the ring. A step that waits for its plane
ends its wait at the fourth edge after the edge that accepts the plane's last
beat, or later while ring reads keep the plane's last word in the stream
buffer.

Memories
--------

All nine memories are ``fakeram7_256x256`` (256 words of 256 bits, single
port, no write mask) behind the wrapper ``dne_sram``. A memory is never read
and written in the same cycle. The kit's behavioural model ORs each write
into the old word and drives X after any cycle without a read, so the project
has its own model of the macro, ``models/fakeram7_256x256.sv``, with a plain
write and read data that is valid only in the cycle after a read. Every word
that is used for more than one cycle is held in a register.

=====================  =====  =========================================  ==========
Memory                 Count  Content                                    Words used
=====================  =====  =========================================  ==========
input ring             1      six 22 x 22 input planes, 16 voxels a      186
                              word, slot ``p`` at ``31 p``
layer-two input ring   4      four 20 x 20 x 16 planes, 2 voxels a       200
                              word, striped by word over the 4 macros
layer-three input      3      three 18 x 18 x 16 planes, 2 voxels a      162
ring                          word, striped by word over the 3 macros
weights                1      layers one, two and three                  244
=====================  =====  =========================================  ==========

Input ring
  Plane voxel ``i`` (raster, 0 to 483) is lane ``i mod 16`` of word
  ``i / 16``, at address ``31 p + i / 16`` for slot ``p``. Input planes take
  slots in turn, with one pointer that runs freely across bricks.

Layer-two and layer-three rings
  Word ``j`` of a plane holds voxels ``2j`` and ``2j + 1``, channel ``ch`` of
  voxel ``2j + h`` in bits ``128 h + 8 ch + 7 : 128 h + 8 ch``. Word ``j`` of
  the plane in slot ``p`` lies in macro ``j mod 4`` at address
  ``50 p + j / 4`` (layer-two ring), or in macro ``j mod 3`` at address
  ``54 p + j / 3`` (layer-three ring). Layer-one plane ``c`` takes slot
  ``c mod 4`` and layer-two plane ``c`` slot ``c mod 3``, counted with
  pointers that run freely across bricks, so the first planes of a brick never
  land in slots that the previous brick still reads.

Weight memory
  Word ``q`` (0 to 13) of layer one holds run slots ``2q`` (bits 127:0) and
  ``2q + 1`` (bits 255:128), slot ``r * 7 + c`` for run ``r`` and cycle ``c``.
  In a slot, weight ``w1[4r + l][4c + j]`` of lane ``l`` and tap slot ``j`` is
  at bits ``32 l + 8 j + 7 : 32 l + 8 j``, and ignored for tap 27. Word
  ``14 + 54 r + c`` of layer two holds ``w2[4r + l][8g + m][k]`` at bits
  ``8 (8 l + m) + 7 : 8 (8 l + m)`` for the tap ``k`` and group ``g`` of
  cycle ``c``. Word ``230 + c / 4`` of layer three holds, in its quarter
  ``c mod 4`` (bits ``64 (c mod 4) + 63 : 64 (c mod 4)``), ``w3[8g + m][k]``
  at bits ``8m + 7 : 8m`` of the quarter. Unused quarters of word 243 are
  ignored.

Input ring users
  The input ring has three users, in this order of priority: the layer-one
  window reads, the residual reads of layer three and the stream writes. Stream
  words wait in a buffer of four words, and ``s_axis_tready`` falls while it
  is full.

Ring slot release
  Input plane ``q`` of a brick is last needed in step ``q - 2`` for
  ``q < 3``, in step ``q`` (its residual) for ``3 <= q <= D + 2``, and by
  layer one up to step ``D + 1`` otherwise. Planes are released in order at
  the end of a step, and the remaining planes of a brick at the end of its
  last step. A new plane is accepted only into a released slot.

Windows
-------

For a segment that starts at output voxel ``i0`` (row ``y0``, column ``x0``)
of a plane of width ``W``, the voxels that tap row (dz, dy) needs are the 20
consecutive input voxels from ``a0 = i0 + 2 y0 + (W + 2) dy`` of input plane
``dz``. Tile ``t`` takes element ``t + 2 u + dx`` of that row, where ``u`` is
1 for tiles past the end of the segment's first row and 0 otherwise.

Layer one
  The window holds all nine rows of the segment as 16-bit voxels, loaded from
  two or three input-ring words a row, at most 27 reads in the 28 cycles of
  the previous segment. Every tile takes its four taps of the cycle from it.
Layers two and three
  ``a0`` is always even, so a row is 10 aligned words (9 in layer three). The
  window builder holds the current and the next window, and loads the next
  one three words a cycle over three shared read buses, from three
  consecutive words, which always lie in different macros of a striped ring.

In layer three the run's last window is read a second time, starting in the
cycle before the window is used, in ascending x and three words a cycle,
so that the last tap of every voxel is taken from a fresh read. This bounds
the latency below.

The sequencer issues one tap slot a cycle. The ring and weight addresses of
slot ``t`` are registered at edge ``t + 1``, the memories take them at
``t + 2``, the window and weight registers load at ``t + 3``, and the spine
drive register holds the tap from ``t + 4``. Layer one reads its rows in
three read slots a row, in tap order, and skips the third word where a row
fits in two. Layer two loads the next window in cycles 2 to 5 of the current
one (3, 3, 3 and 1 words) and layer three in cycles 3 to 5. The second read
of a layer-three run's last window goes out in run cycles 49 to 51, straight
into the current window. Every layer's weights pass through one 256-bit hold
register, which loads every cycle in layer two, every other cycle in layer
one and every fourth in layer three.

The residual words of a layer-three segment are read in run cycles 52 and
53, rotated on the way in by the same rotator as the layer-one rows, and
held in one 256-bit register until the residual add. The window builder owns
the input-ring read port for both kinds of read, and stream writes take the
cycles it leaves free.

Pipeline and latency
--------------------

Latency is counted for each voxel from the clock edge at which a ring SRAM
takes the address of the word that holds the voxel's last tap to the edge that
puts the voxel's beat into the east port register. The bound is 22 cycles.
Edge 0 is the first of the second reads of the last window of a layer-three
run.

==========  ===================================================
Edge        Register
==========  ===================================================
0 to 2      layer-three ring reads, three words each, ascending x
1 to 3      window register (read data of those reads)
6           spine drive register (last tap, activations, weights, control)
7           tile input register
8, 9        multiplier
10, 11      adder tree
12          accumulator
13, 14      requantization, tile result register
15          collector landing register
16          collector input register
17          residual add
18 to 21    east port register, beats 0 to 3 of the segment
==========  ===================================================

The words of tiles 0 to 3 are read at edge 0, those of tiles 4 to 9 at edge
1 and those of tiles 10 to 15 at edge 2, so the latency is 18 cycles for
beats 0 and 1 and 19 for beats 2 and 3. ``SPINE_STAGES = 2`` adds a repeater
register on each spine direction and two cycles, for a worst case of 21.
The landing register takes the tiles' results before the clock gate of the
collector input register, since a result crossing the spine straight into
that gate's enable missed setup by 227 ps once the clock tree was built.
Layer three produces four beats every 54 cycles, so results never meet.

Reset
-----

``rst_n`` is registered at the west edge, and that register resets the top.
Each tile registers it once more, and a second copy of the west register
beside the east port gates ``m_axis_tvalid``. ``s_axis_tready`` is the AND of
its own register and the west reset register. The cycles are given in
Interface, section Reset. The minimum of 8 cycles covers the two register
stages of the reset and one reset edge in every tile, with margin. Every flop
is a mux-D scan flop with a synchronous reset or none, because the kit has no
scan flop with an asynchronous reset. A register with a reset sits behind a
clock gate only if the gate's enable includes the reset, so that the reset
reaches it while the enable is low.

Control
-------

Each gap consists of idle slots followed by the next layer's first window
load (28 slots for layer one, 6 for layers two and three). The condition
for a step is checked at the end of the idle slots, so a late input plane
delays the first tap of the step. A new brick also waits until every plane
of the previous brick has been released. Plane releases reach the decoder
one a cycle, and the brick's last weight read is reported once, 3 cycles
after the last tap. The collector keeps a queue of four run descriptors,
pushed at each run's last tap and taken when the run's results arrive, so it
needs no change for ``SPINE_STAGES = 2``. The last layer-two segment of a
plane writes only words 160 and 161 of the layer-three ring. Its window
reads past the plane are still issued, but feed only tiles whose results are
dropped.

Floorplan
---------

The floorplan follows the data flow. Activations and weights leave the
central island for both tile rows, results come back to it, and the rings sit
between the island and the ports that fill and drain them. Every size below
is computed by the floorplan scripts from the synthesized netlist and the
macro views.

The tile is 87.696 x 58.32 um (1.5:1), which holds its synthesized cell area
of 2,853 um2 at 60% starting utilization, rounded up to the site and to two
rows. Its long edge faces the spine, and every signal pin is on that edge,
alternately on M3 and M5. The pin order follows the lanes: each lane's 64
weight bits sit under that lane, and the activations, control, clock and scan
pins, which every lane reads, are in the middle. The tile routes on M1 to M5,
and its supply pins are its M5 straps.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - tile row
     - 731.81 um
     - 8 x 87.696 um with 7 gaps of 4.32 um (two sites of tap keep-out each
       side)
   * - spine
     - 159.84 um high
     - (2,722 nets / 0.8 usage + 84 um x 17.13 tracks/um beside the SRAMs) /
       30.44 tracks/um on M4 and M6, rounded up to two rows
   * - die
     - 736.128 x 280.80 um
     - tile row plus 2.16 um core margins; two tile rows plus the spine
   * - SRAM row
     - y 98.40 to 182.40 um
     - centred in the spine
   * - island
     - x 227.05 to 509.08 um
     - between the SRAM groups, centred on the die

The nets that run along the spine are the ring address, data and read buses
of the west group (2,608 nets at the island's west edge) and of the east
group (2,089), and the tile buses (678 nets for each half row, of which 621
fit on M6 over the tile row, which the tiles leave free). The spine gets
17.13 tracks/um on M4 (one track per rail lost at each M5 strap) and
13.31 tracks/um on M6 (the share under the M8 straps lost), 3,427 tracks in
all for 2,722 nets. The die is therefore 2.62:1 rather than 3:1, since a
127 um spine, which 3:1 would need, holds the nets only at over 95% track
use.

The north row of tiles (0 to 7, west to east) is placed R0 along the north
edge, with its pins facing south into the spine, and the south row (8 to 15)
is placed MX along the south edge. The SRAMs stand in the middle of the spine
in two groups. The west group holds the input ring (westmost, toward the
stream port) and the four macros of the layer-two ring, and the east group
holds the weight memory (next to the island) and the three macros of the
layer-three ring (toward the east port). In each group the macro next to the
island faces it alone, the next macros face each other in pairs (MY and R0)
across a channel of 20 um that holds their address, data and hold buffers,
and a macro left over at the outer end faces outward, with at least a
channel's width before the core's edge. (Paired from the island, the east
group had turned the weight memory's pins away from the island, and its
traffic with the island crossed the macro on M6, where the top's route
kept most of its last violations.) Rows are cut 2.16 um around every
macro.

``clk`` enters at the middle of the west edge, with ``rst_n``, the input
stream and the scan ports beside it on M4 and M6. The output stream leaves on
the east edge. The top routes signals on M1 to M7 and carries its mesh on M8
and M9, which reaches the tiles' M5 pins, the SRAMs' M4 pins and the cell
rails through via stacks. M9 has 1.6 um straps at a 21.6 um pitch, which are
also the supply pins. M8 has 0.544 um straps, the widest whose stacks leave
M6 pads that the deck allows, at the pitch near 7.2 um that divides the
distance between the two tile rows' supply pin centres (7.272 um), VDD a
quarter pitch below each centre and VSS a quarter pitch above it. The
stacks from the spine's M5 straps up to M8, in the spine and over the
SRAMs, have two cut rows with their M6 and M7 pads on the routing grid, so
that each takes three M6 tracks; the tiles' stacks have full arrays.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Measured
   * - tile cells
     - 24,000 (plan)
     - 21,639 synthesized, 23,416 placed
   * - top's own cells
     - 16,000 (plan), 32,000 in the sign-off limits
     - 57,140 synthesized, 66,951 placed
   * - whole block
     - about 400,000 placed
     - 16 x 23,416 + 66,951 = 441,607 placed
   * - SLVT share
     - at most 25% of each level
     - tile 1.1%, top 0.03% (placed)
   * - static IR drop
     - tile 1.0%, top 2.0%, 3 mW per SRAM
     - not measured yet
   * - latency
     - 22 cycles
     - 19 (``SPINE_STAGES = 1``), 21 (``SPINE_STAGES = 2``)
   * - layer-two segment
     - 216 cycles
     - 216

``TILES`` is 16. A segment must fill whole four-voxel beats in layer three,
so 12 is the only other count that the schedule allows, and with 12 tiles
the block would hold about 350,000 placed cells against 442,000 with 16.
The collector is written for 16 tiles. The top's own logic is about three
times the plan's estimate, because the plan left out the window storage
(about 6,000 flops and 1,152 element selects of up to 13 sources), the
collector's segment buffer and the decoder's stream buffer. ``SPINE_STAGES``
is 1, since every spine path closes in one cycle at placement (the worst,
``rst_n`` into the farthest tile, with 63 ps to spare).

Clocking and test
-----------------

``clk`` enters at the middle of the west edge. The modes are ``func`` (943 ps,
``scan_en`` and ``test_mode`` at 0) and ``shift`` (5 ns, both at 1). Clock
gates are ``dne_clock_gate`` instances on each lane, on the tile operand
registers and on the window and collector registers, with the test enable
driven by ``scan_en`` so that every register shifts. ``test_mode`` holds the
SRAM enables low.

The top has one scan chain for each tile, from ``scan_in[t]`` to
``scan_out[t]`` on the west edge. Chain ``t`` passes about half of a group
of the top's own flops, then the four chains of tile ``t`` in order, then
the rest of the group. The groups are cut from the placement: the flops of
each tile row's half of the spine are divided west to east into eight
groups of equal count, and the half of a group nearer the tile row comes
before the tile, so that both ports and the tile pins lie near the ends of
the top's part of the chain. A chain therefore holds a sixteenth of the
top's flops and the tile's 2,403 (chains of 600, 601, 601 and 601), which
made 3,179 or 3,180 flops on the first top placement, with 12,423 flops in
the top (record Top scan chains). Every stage is an SDFH, whose ``QN``
stores the inverse of ``SI``, so a bit leaves a chain of odd length
inverted.

RTL freeze
----------

The RTL of both levels is frozen at commit ``675c621``, which added the
collector's landing register that the top's clock tree run called for. The
tile has been through placement, scan, the clock tree, routing and a whole
sign-off run with this RTL, and the top through placement, scan and the clock
tree with the RTL before it. Every bench run passes, with 99.8% of lines and
99.7% of branches of the top covered. From the freeze on, an RTL change needs
a reason from a report, a review or a failing test, which its commit message
quotes, and the benches, coverage and mutants run again with it. One such
change has been made: commit ``c6ecacf`` holds headers at the west port on
``s_axis_tready`` (bench run ``header_holds`` failed before it); the tile's
RTL is unchanged.
