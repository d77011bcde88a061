The island's wiring demand by layer and by net, at global route
================================================================

Where the top's detailed routes keep their violations, in the window
builder's cluster between the two SRAM groups, the global route of
``make top`` at ``f3ba9ff`` (the stages of ``fe31e28``, whose figures it
repeats to the unit, ``runs/top_new_machine.rst``) was read with
``scripts/guide_demand.tcl`` on its database before repair
(``build/dne_top/6_0_groute.odb``). The script sums the global router's
guides inside a box, layer by layer along each layer's direction, against
the box's tracks at the layer's pitch (before blockages and the router's
adjustments), splits the signal nets by the x span of their pins and by
their driver, and follows the placement-repair buffers (``place*``) in the
box back to the first driver that is not a buffer or inverter. It stops
with an error on a database without guides (tried on ``5_cts.odb``) and
without its two settings. Two boxes were read: the island between the
SRAM groups, x 227 to 509 um and y 60 to 220 um (the spine's height), and
the cluster, x 260 to 400 um and y 80 to 180 um.

Guides against tracks
---------------------

======  ==========  ===============  ===============  ============
Layer   Direction   island           cluster          whole die
                                                      (first form)
======  ==========  ===============  ===============  ============
M2      horizontal  44.5%            68.2%            14.4%
M3      vertical    34.4%            55.7%            9.8%
M4      horizontal  53.3%            76.8%            17.5%
M5      vertical    14.9%            21.3%            5.3%
M6      horizontal  62.9%            91.8%            24.9%
M7      vertical    12.1%            27.1%            3.8%
======  ==========  ===============  ===============  ============

The whole-die column comes from a first script, run by hand, that summed
the guides in the same way; it is not in the repository. In the
cluster the horizontal layers are full, M6 to 92% of its tracks before
the supply stacks and the router's adjustment take their share, while M5
and M7 carry a fifth to a quarter of theirs. The cluster's demand is
horizontal: it is crossed from west to east, not only packed.

The nets that make it
---------------------

Horizontal guide length in each box by the x span of the net's pins:

==================  ======================  ======================
Pin span (um)       island: nets, um        cluster: nets, um
==================  ======================  ======================
under 20            50,114, 246,184         30,893, 143,677
20 to 60            6,083, 260,400          3,742, 144,493
60 to 150           10,515, 792,606         4,870, 301,718
150 to 300          1,231, 81,233           206, 14,376
300 and more        11, 2,529               none
==================  ======================  ======================

Nets of 60 to 150 um carry 57% of the island's horizontal length and 50%
of the cluster's, and most of them are driven by placement-repair
buffers: 7,055 such nets in the island with 562,823 um. The island holds
11,661 of those buffers and the cluster 4,468. Followed back, the island's
buffer chains start at many buses, none of them most of the total
(buffers for each root, bit indices and the two SRAM and select groups
taken together, 300 or more):

=======  ===================================================
Buffers  Root
=======  ===================================================
1,588    spine weight drive registers (``g_spine[].u_spine.drive_weights``)
1,353    outputs of synthesized OA222 cells (unnamed drivers)
382      outputs of synthesized AO222 cells (unnamed drivers)
768      ring write data to the layer-two SRAMs (``l2_write_data``)
563      the decoder's weight-memory write data (``u_decoder.wmem_data``)
545      the collector's result registers (``u_collector.result_data``)
514      aligned data (``aligned_data``, the window builder's to the collector)
468      the activation registers toward the spine (``act_data``)
935      read data of the three layer-three SRAMs
382      the window builder's selects (``select_feature``, ``select_one``)
342      the window builder's fields (``current_field``)
=======  ===================================================

What it shows
-------------

- The island is a crossing: the weight bus goes from the weight SRAM at
  the island's east edge (x 509 um) to the spine's drive registers and
  west along the spine; the decoder's weight data comes from the west
  port to that SRAM; the collector writes the layer-two ring in the west
  group, and the window builder reads it back; the layer-three ring's
  read data come in from the east. All of them run east to west, on M2,
  M4 and M6, through the cluster where the window builder's own wiring
  is densest.
- A lower placement density spreads cells but not that through traffic,
  which agrees with the earlier trials (routability-driven placement at
  0.25, and the partial blockage of ``eaa6773``: ``runs/top_backend.rst``,
  ``runs/top_cluster_build.rst``).
- The vertical layers have room in the island. Changes that turn some of
  the crossing into north-to-south runs, or take a bus out of the
  cluster's rows, would use it: for example the weight SRAM on the west
  side of the island, next to the decoder that writes it, or the spine's
  drive registers and the window builder apart in y. None of these has
  been tried, and each changes the plan of record's floorplan, so each
  needs the plan's review before it is built.
