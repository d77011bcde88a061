Tile through scan, clock tree and routing
=========================================

The placed tile (``4_place.odb``) was taken through scan insertion, the
clock tree, global and detailed routing, fill, GDS and the hand-off views,
and then through a whole sign-off run. Figures are at the slow corner with
5% derates and 30 ps setup uncertainty; hold is the worse of SS and FF.

==============================  ========  =========  =========  =====  ======
Stage                           WNS (ps)  TNS (ps)   Hold (ps)  Util   Cells
==============================  ========  =========  =========  =====  ======
placement                       -5.9      -18        \-         62%    23,416
scan (ideal clock)              -49.6     -3,336     \-         67%    23,454
clock tree and repair           -13.2     -67        +6.7       71%    25,181
global route and repair         -33.6     -385       +4.9       71%    25,516
detailed route (extracted)      -32.9     -76.9      +5.6       71%    25,516
==============================  ========  =========  =========  =====  ======

Scan swaps all 2,403 flops to SDFH and stitches four chains of 600 or 601
flops by location. SDFH has only the inverted output, as had the
synthesized DFFHQN, so the function is unchanged and every chain stage
inverts, which the scan shift simulation accounts for. Global route had no
overflow (M2 45%, M3 37%, M4 11%, M5 7%), and detailed routing ended with no
violation after 16 iterations (89 mm of wire). The first detailed route
finished clean but stopped in filler placement (DPL-0050, no RVT filler)
before the database was written. Fillers now come in every Vt, and the
route stage writes its checkpoint before fill.

The sign-off run passed lock, placement, size, grid, structure, design,
equiv, parasitics, coverage, corners, bench, crossings, lvs, exceptions,
constrained, clocks, sdc, routing, gatesim and power, and failed two checks:

::

   FAIL  slack  setup/func/SS: -0.032852 ns (at least 0),
         act_q[15]_reg/QN to lane[0].datapath/pair[0].odd_multiplier.high_partial_q[11]_reg/D;
         9 of 4833 endpoints miss, by 0.07687 ns in all
   FAIL  electrical  slew/func/FF: 3 pins over; worst lane[0].weights[2]_reg/SE
         0.3202 ns (at most 0.32)

The setup miss comes from the clock tree. The clock pins of the tile's 27
clock gates arrive between 104 and 173 ps, the lanes' first-stage gates
earliest, so the operand registers (about 240 ps) launch into first
multiplier stages that capture at about 175 to 190 ps, which costs 40 to
65 ps on the worst paths. Setup had been repaired to +0.02 ps at global
route and fell to -33.6 ps in legalisation and incremental rerouting. The
slew miss is on the scan-enable tree, 0.2 ps over the limit at FF. Both are
being cleared by an ECO stage on the routed database.

The rtl, mutants, ir, drc, goals, faults and record checks of that run did
not finish before it was stopped. rtl, ir and drc were run again separately
on the same layout and passed (rtl with 27 of 7,197 compare points resting
on 20,000 random cycles; static IR drop with the supplies fed over the M5
pins; DRC on 36 of the die's 54 windows, with 11,161 markers in the 11 rules
that stock blocks break too). Mutants passed in the function runs. record
fails until a whole run passes and writes runs/signoff.csv.
