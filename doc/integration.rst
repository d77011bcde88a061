Integration notes
=================

``dne_top`` is a hard macro with one clock, ``clk``, at 943 ps. The
processor carries four of them, one for each reconstruction pipe. Each
engine takes its input stream from a backprojector that abuts its west edge
and sends results and status replies to an image writer beyond its east
edge. The ports and their protocol are given in Interface, and the
design, floorplan and clocking in the specification.

Views
-----

``make top`` builds the top from synthesis to its final layout, GDS and
views, after the tile, whose own views are an input of the top.
``make top-views`` builds the abstract and the timing views of the top and
whatever they need. Every view comes from the final layout, after the ECO.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``build/dne_top/6_final.gds``
     - the top with the tiles' layout merged in, and the SRAM cells empty,
       since the kit has no layout of ``fakeram7_256x256``
   * - abstract
     - ``build/dne_top/views/dne_top.lef``
     - outline, signal and supply pins, obstructions
   * - timing
     - ``build/dne_top/views/dne_top_slow.lib``, ``dne_top_typical.lib``,
       ``dne_top_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, functional mode
   * - netlist
     - ``build/dne_top/6_final.v``, ``build/dne_tile/6_final.v``
     - the top, with the tiles as cells, and the tile, both without tap and
       fill cells
   * - parasitics
     - ``build/dne_top/6_final.spef``, ``build/dne_tile/6_final.spef``
     - one extraction of each level, which serves every corner because the
       kit has one set of extraction rules
   * - constraints
     - ``build/dne_top/6_final.sdc``
     - functional mode as applied to the final layout
   * - tile views
     - ``build/dne_tile/views/``
     - the tile's abstract and timing views, which the top was built with

The constraints of both modes are in ``flow/sdc/dne_top.sdc``, where
``SIGNOFF_MODE=shift`` selects scan shift. Each timing view was written in a
session of its own corner, from these constraints without their input
driving cell, and ``build/dne_top/views/`` keeps that copy beside it. The
views carry no derate and no clock uncertainty (``write_timing_model`` sets
the derates aside, and uncertainty is not part of an arc), so the processor
applies its own on-chip variation and uncertainty to the arcs. The supply
pins appear in the Liberty files as pins without arcs.

Outline and pins
----------------

The outline is 736.128 x 280.80 um with its long axis west to east
(specification, section Floorplan). Every signal pin is on the west or east
edge, within the spine between the tile rows (y 60.48 to 220.32 um), on M4
and M6 in turn. Each pin shape is 0.3 um long into the block.

====  =====  ======================================================================
Edge  Pins   Order, south to north
====  =====  ======================================================================
west  103    ``scan_out[0:15]``, ``scan_in[0:15]``, ``test_mode``, ``scan_en``,
             ``rst_n``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
             ``s_axis_tdata[0:63]``, with ``clk`` at the middle of the edge
             (between ``s_axis_tdata[12]`` and ``s_axis_tdata[13]``)
east  67     ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``,
             ``m_axis_tdata[0:63]``
====  =====  ======================================================================

The north and south edges have no pins. The engine may be placed R0 or MX.
MX keeps every pin on its edge and reverses the order along it. MY and R180
would move the input stream to the east edge, away from the backprojector.

Supply
------

``VDD`` and ``VSS`` are pins on M9 only. In the abstract of the placed top,
each net has 34 vertical straps, 1.6 um wide at a 21.6 um pitch, with the
two nets 10.8 um apart, spanning the core from y 2.151 to 278.649 um. The
first ``VSS`` strap is centred at x = 7.56 um and the first ``VDD`` strap at
x = 18.36 um. The power grid is built before placement, so the final layout
keeps these straps. Under them the block's own M8 straps and via stacks
carry the supply to the tiles' M5 pins, the SRAMs' M4 pins and the cell
rails (specification, section Floorplan). M9 is the kit's top routing
layer, so the processor's grid reaches these straps on M9 itself, or
through V9 from the pad layer. The engine's x position must therefore bring
its straps onto the processor's M9 straps of the same nets.

The specification shares the static drop of a rail as 1.0% in the tile and
2.0% in the top, with 3 mW for each SRAM (specification, section Budgets).
The top's share is measured with the supply fed at these M9 pins, and the
tile's at its own M5 pins, so the drop in the processor's grid up to the M9
pins is part of neither. The drop of a final layout has not yet been
measured.

Blockages
---------

The abstract covers M1 to M8 over the whole outline, as well as the kit's
threshold-voltage implant layers, so the processor places and routes nothing
over the engine below M9. M9 holds only the supply straps, and the
processor's signals may cross the engine on M9 between them. The signal pins
lie at the edge under the cover and are reached from outside the outline, on
the pin's own layer.

Clock
-----

``clk`` enters at the middle of the west edge. Inside, one tree is balanced
to the registers and the SRAM clock pins, and reaches each tile's clock pin
early by the tile's own insertion delay (record "Top through scan, clock
tree and global route", section Clock tree). The Liberty gives the insertion
delay from the ``clk`` pin at each corner as ``min_clock_tree_path`` and
``max_clock_tree_path``, and every arc is referred to the ``clk`` pin, so
the arcs include it.

The port budgets below count from the mean clock arrival at the engine's
registers, since the constraints refer every port delay to a register whose
arrival is nearest that mean. The processor therefore drives each engine's
``clk`` pin early by the engine's insertion delay, as the top does for its
tiles, so that its own port registers and the engine's registers see the
same edge. On the global route of ``make top-groute`` at ``ea16829`` the
register clock arrivals at SS were 944.0 ps on average with a deviation of
7.1 ps, on the route's parasitic estimate (record "Top: the route going on,
the ECO stage and the weight SRAM's side", section make top with the new
floorplan). The insertion delay of a final layout has not yet been measured.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
8 cycles of ``clk``. It is registered at the west edge and timed like the
other west inputs, so the processor drives it from a register on ``clk``.
The behaviour of ``s_axis_tready`` and ``m_axis_tvalid`` around reset is
given in Interface, section Reset. An engine can be reset alone, since
after reset it expects a header and does not assume that its source was
reset with it.

Port budgets
------------

The specification's limits give each port a delay outside the engine, an
external load and, for inputs, a driver.

=====================================================  ====  ===========  =========  ====================
Ports                                                  Edge  Budget       Load (fF)  Input driver
=====================================================  ====  ===========  =========  ====================
``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdata``  west  380 ps in    \-         ``BUFx4_ASAP7_75t_L``
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``     west  380 ps in    \-         ``BUFx4_ASAP7_75t_L``
``s_axis_tready``                                      west  380 ps out   5          \-
``scan_out``                                           west  425 ps out   5          \-
every ``m_axis_*`` port                                east  425 ps out   10         \-
=====================================================  ====  ===========  =========  ====================

These are the functional budgets. Every minimum delay is 0 ps. In scan
shift, at 5 ns, every port has 2.0 ns. The engine's side of each budget is
checked in its own sign-off, and the Liberty gives that side at each
corner: setup and hold constraints at the inputs and clock-to-output delays,
as tables over the load, at the outputs. The processor times its side from
them.

Scan and test mode
------------------

In functional use ``scan_en`` and ``test_mode`` are held at 0 (Interface,
section Ports), and ``test_mode`` at 1 disables the SRAMs. The Liberty is
written in functional mode, where both are constants, so it gives them no
arcs, and the processor must tie them or drive them from a static test
control. With ``scan_en`` at 0 nothing that ``scan_in`` feeds is selected,
so ``scan_in`` is not timed for setup in functional mode and has hold arcs
only. It may be tied or fed from the processor's scan chains. ``scan_out``
may be left open. The 16 chains are described in the specification, section
Clocking and test. Scan shift is not in the Liberty, and the processor times
its scan paths from the netlists and parasitics, with the constraints in
shift mode.

SRAM timing
-----------

The kit gives ``fakeram7_256x256`` a typical timing view only, which the
flow uses at every corner, so every figure that depends on the nine SRAMs is
an estimate (specification, section Memories). No port arc passes through an
SRAM, because every input ends at a register of the top and every output
starts at one. The SRAMs' clock pins load the clock tree, however, so the
insertion delay of the slow and fast views rests in part on the typical
view.

Placing four engines
--------------------

The four engines share no signal. Each needs ``clk``, its supply and a
reset, and ``rst_n`` may be common to all of them. Each engine stands with
its west edge against its own backprojector, since the 380 ps west budgets
assume that the backprojector abuts. The engines can be stacked in one
column at the same x, R0 or MX, with their north and south edges together,
so that their M9 straps line up and one set of the processor's straps runs
through all four. The four ``clk`` pins, at the middles of the west edges,
are each fed early by the engine's insertion delay.
