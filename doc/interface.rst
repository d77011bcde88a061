Interface
=========

The engine has one clock, ``clk``, and one synchronous reset, ``rst_n``.
Voxels, configuration and weights arrive on a 64-bit AXI4-Stream slave at the
west edge. Results and status replies leave on a 64-bit valid-only stream at
the east edge. Every value on both streams is little-endian: element ``j`` of
a beat occupies bits ``16j+15:16j``.

Ports
-----

=================  =====  ====  ====  ==================================================
Port               Width  Dir   Edge  Function
=================  =====  ====  ====  ==================================================
``clk``            1      in    west  core clock, 943 ps
``rst_n``          1      in    west  synchronous reset, active low
``s_axis_tvalid``  1      in    west  input beat valid
``s_axis_tready``  1      out   west  input beat accepted when high with ``tvalid``
``s_axis_tlast``   1      in    west  last beat of a packet
``s_axis_tdata``   64     in    west  packet header or payload
``m_axis_tvalid``  1      out   east  output beat valid (there is no ready)
``m_axis_tlast``   1      out   east  last beat of an output plane, or of a status reply
``m_axis_tuser``   1      out   east  1 for a status reply, 0 for result voxels
``m_axis_tdata``   64     out   east  four result voxels, or a status word
``scan_en``        1      in    west  scan shift enable
``test_mode``      1      in    west  test mode, disables the SRAMs
``scan_in``        TILES  in    west  scan chain inputs, one chain through each tile
``scan_out``       TILES  out   west  scan chain outputs
=================  =====  ====  ====  ==================================================

``TILES`` is 16. In functional operation ``scan_en`` and ``test_mode`` are
held at 0. A beat is transferred at a rising edge of ``clk`` at which both
``s_axis_tvalid`` and ``s_axis_tready`` are high. The source may hold
``tvalid`` low between any two beats. After a beat with ``tlast``,
``s_axis_tready`` is low for at least two cycles while the decoder takes in
the end of the packet, so the next header is accepted at the third edge
after that beat at the earliest. Where section Shared resources holds a
header, ``s_axis_tready`` stays low while it is offered. After a header that
is taken, ``s_axis_tready`` is low only while the stream buffer is full
(section Shared resources), until the packet's last beat.

Packets
-------

Every packet starts with a header beat. A header carries the sync code
``0xA5C3`` in bits 63:48 and a packet type in bits 47:44.

====  ==============  =======================================  ================
Type  Packet          Header fields                            Payload beats
====  ==============  =======================================  ================
1     configuration   depth in 7:0, shift of layer one in      none
                      12:8, layer two in 20:16, layer three
                      in 28:24
2     weights         none                                     976
3     input plane     none                                     121
4     status request  none                                     none
====  ==============  =======================================  ================

Header bits not named in the table are ignored. ``s_axis_tlast`` must be high
on the last beat of a packet and low on every other beat. A configuration or
status request therefore has ``tlast`` on its header.

Configuration
  The depth ``D`` is the number of output planes of a brick (1 to 255). The
  shifts (0 to 31) are the requantization shifts of the three layers.
  A depth of 0 is a packet error.

Weights
  The payload is the 244 words of the weight memory, in address order, each
  as four beats with bits 63:0 of the word first. The layout of the words is
  given in the specification, section Weight memory.

Input plane
  The payload is one 22 x 22 plane of signed 16-bit voxels in raster order
  (x fastest), four voxels a beat. Beat ``k`` carries voxels ``4k`` to
  ``4k+3``. A brick of depth ``D`` consists of ``D + 6`` consecutive input
  planes. The first plane accepted while no brick is open for input opens a
  brick with the configuration that is valid at that moment, and the brick is
  closed for input after its last plane.

Status request
  Asks for one status reply.

Results
-------

Each output plane is 16 x 16 signed 16-bit voxels and leaves as 64 beats in
raster order. Beat ``k`` of a plane carries voxels ``4k`` to ``4k+3``, with
``tuser`` low, and ``tlast`` is high on beat 63. Planes leave in brick order
and in z order within a brick. Result beats of one row (four beats) leave in
four consecutive cycles. Rows leave at least 54 cycles apart.

Status reply
------------

A reply is one beat with ``tuser`` and ``tlast`` high.

=======  ===============================================================
Bits     Field
=======  ===============================================================
63:32    layer-two cycles: cycles in which layer two issued a tap
31:16    layer-two segments: layer-two segments completed
15:8     packet errors, saturating at 255
7:4      0
3        busy: from the first window load of a brick's first step to the last
         tap of its last step (the brick's last result beats leave after it
         falls)
2        input open: a brick has received some but not all of its planes
1        weights valid
0        configuration valid
=======  ===============================================================

A reply is loaded into the east port register at the second edge after the
edge that accepts its request, or at the first later edge without a result
beat. Its fields show the state of one cycle, which follows every beat that
was accepted before the request. Both layer-two counters wrap and are
cleared only by reset. The ratio of
their differences between two replies is the layer-two segment time, which
is 216 cycles while layer two runs without a stall.

Reset
-----

``rst_n`` must be held low for at least 8 consecutive rising edges of
``clk``. Let edge ``n`` be the first edge at which ``rst_n`` is sampled low,
and edge ``m`` the first edge at which it is sampled high again.

==========================  ==================================================
Signal                      Behaviour
==========================  ==================================================
``s_axis_tready``           low in every cycle after edge ``n``, until edge
                            ``m + 1``; it is high from the cycle that follows
                            edge ``m + 1``, so the first beat can be accepted
                            at edge ``m + 2``
``m_axis_tvalid``           low in every cycle after edge ``n + 1``, until the
                            first result or status beat after reset
==========================  ==================================================

A beat that was accepted at edge ``n`` itself is discarded. Reset returns the
decoder, the sequencer and the collector to idle, invalidates the
configuration and the weights, clears the status counters and empties every
pipeline. The contents of the SRAMs are not cleared. After reset the decoder
expects a header, and the source is not assumed to have been reset with the
engine.

Packet errors
-------------

Configuration, weights and status request headers are held as in section
Shared resources whether or not the packet is well formed. Apart from that,
the decoder never stalls on a malformed input. Each case below adds one to
the packet error count, once for the packet however many beats are dropped
after it, and is dropped as stated. The weights count as invalid from the
moment a weights header is accepted until its last beat, and a plane packet
that ends in an error opens no brick.

==================================================  ============================================
Case                                                Outcome
==================================================  ============================================
a beat where a header is expected lacks the sync    it and every beat up to and including the
code or has a type other than 1 to 4                next beat with ``tlast`` are dropped
a configuration or status request header without    dropped through the next ``tlast``, not
``tlast``                                           applied
a configuration with depth 0                        dropped, not applied
``tlast`` before the last payload beat of a         the packet ends there; a plane is not
weights or plane packet                             counted, the weights become invalid
the last payload beat of a weights or plane         the packet is not used (as above), and the
packet without ``tlast``                            following beats are dropped through the next
                                                    ``tlast``
a configuration or weights packet while a brick     dropped through its ``tlast``, not applied;
is open for input                                   the open brick continues, and the weights
                                                    stay valid
an input plane while the configuration or the       dropped through its ``tlast``, no brick is
weights are not valid                               opened
==================================================  ============================================

Shared resources
----------------

Where two requests meet on one port or memory, the outcome is fixed.

============================================  ====================================================
Requests                                      Outcome
============================================  ====================================================
status reply and result beat in one cycle     the result beat leaves; the reply waits for the
                                              first cycle without a result beat, so no result
                                              beat is ever delayed
second status request before the reply to     its header is held (``s_axis_tready`` low) until
the first has left                            that reply has left
configuration or weights between bricks       held at the header until every brick that has
while a brick is still computing              been opened has made its last weight read; then
                                              accepted, and used from the next brick on
configuration or weights while a brick is     packet error (table above)
open for input
input plane when the input ring has no free   held at the header until the sequencer releases
slot                                          the oldest plane
stream write and ring read on the input SRAM  the read takes the cycle, in the order layer-one
                                              window, then residual; stream words wait in a
                                              buffer of four words, and ``s_axis_tready`` falls
                                              while the buffer is full
============================================  ====================================================

A brick starts computing when its first planes are in the ring and the
previous brick has finished its last step. The configuration and weights of
a brick are those that were valid when its first plane was accepted.
