Cell counts and the tile count
==============================

Both levels were synthesized and placed at full size with 16 tiles.

==================  ============  ===========  ======
Level               Synthesized   Placed       Flops
==================  ============  ===========  ======
tile                21,639        23,416       2,403
top's own logic     57,058        69,611       12,423
whole block         403,282       444,267
==================  ============  ===========  ======

The top's own logic is about 3.5 times the plan's 16,000 cells. Yosys's
per-module count (tiles as black boxes, before buffering) shows where:

::

   window builder      26,289 cells   5,964 flops
   output collector    10,991         2,719
   packet decoder       6,734         1,598
   three read buses     3,072             0
   two spine stages     1,576         1,556
   weight broadcast     1,248           278
   sequencer            1,013           178

The schedule allows 12 or 16 tiles (a layer-three segment must fill whole
four-voxel beats). With 12 tiles the block would hold about 12 x 23,400 +
66,000 = 347,000 placed cells, and with 16 it holds 444,000, so 16 comes
nearer the planned 400,000 and stays. The top's synthesized logic is over
the sign-off size bar of 1.5 x 32,000 cells, which stands as an open item.
