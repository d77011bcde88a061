Tile placement at 943 ps
========================

The tile was synthesized and placed at full size (``make tile-place``), and
the worst path was read after each run. Figures are at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, ideal clocks,
before scan and the clock tree.

The first run missed by 245 ps. Its worst path was a 25-cell ripple carry in
the multiplier's partial-product sum, so the adders were mapped with a
parallel-prefix carry. The next worst path held two adders in series in one
adder-tree stage, which Yosys's ``-arith_tree`` option merged into one
carry-save tree. After that the paths ended in a weak driver that fed 64
loads and in the requantize stage, both of which ``repair_timing -setup``
cleared at placement. Buffers on every port, which sign-off requires, cost
3 ps.

==========================================  =========  ===========
Change                                      WNS (ps)   TNS (ns)
==========================================  =========  ===========
first run                                   -245       -46.2
parallel-prefix carry mapping               -111       -12.7
``-arith_tree`` (RTL changed as well)       -138       -11.4
``repair_timing -setup`` at placement       -2.7       -0.013
buffers on every port                       -5.9       -0.018
==========================================  =========  ===========

The RTL changed between the second and third runs (2,219 to 2,403 flops,
when an adder-tree stage was split), so those two rows do not compare
directly.

The remaining worst paths are the layer decode that selects the
sign-extended high byte for the 16 odd multipliers (-5.9 ps), the
voxel-mode select of the adder tree (-3.2 ps) and the accumulator loop
(-3.0 ps). Each lane's accumulator loop closes within 3 ps of the period
with 1.1% of the cells in SLVT.

::

   flops           2403
   clock_gates       27
   logic          19208
   total          21639
   die          87.696 x 58.320 um
   utilization  59.4 % at start, 62.4 % placed
   placed cells 23416  (SLVT 1.1 %, LVT 26.1 %, RVT 72.9 %)
   worst slack max -5.88
   tns max -18.03

Not run here: the clock tree, hold, routing and scan.
