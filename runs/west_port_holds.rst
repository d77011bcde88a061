West port holds
===============

Interface, section Shared resources, holds four kinds of header at the west
port: an input plane while the input ring has no free slot, a configuration
or weights packet between bricks while a brick still computes, and a second
status request while a reply waits. On the design as frozen at ``675c621``
the port took each held header and the beat after it, and
``s_axis_tready`` fell only after those. No data were wrong, but a status
request taken behind a held configuration was answered only when the brick
ended (17,384 cycles later in the run below), and a second request was
taken while the first reply waited.

Cause and fix
-------------

The decoder formed its holds from the beat at its own input, which is the
output of the west port's register slice (``dne_stream_in``). The slice takes
a beat whenever it has room and lowers its registered ``tready`` only when
its skid register is full, so a header that the decoder would hold had been
taken two beats earlier.

The slice now lowers ``tready`` after every beat with ``tlast``. Once the
decoder has taken that beat, and its state has settled, the decoder judges
the beat offered at the port as a header (``header_hold``, from the offered
sync code, type and ``tlast``) and the slice raises ``tready`` only if no
hold applies. With nothing offered, ``tready`` rises only if no header
could be held. A hold cannot arise between that decision and the header's
arrival at the decoder, because every hold term rises only when the decoder
takes a header, and none is in flight. The decoder's own hold terms on its
``in_ready`` could then never fire and were removed. ``tready`` stays
registered, so the port's 380 ps budgets see the same output register, and
the input path gains the header decode ahead of it.

Between packets the port now idles for at least two cycles: the header after
a beat with ``tlast`` at edge ``t`` is accepted at edge ``t + 3`` at the
earliest. The workload run's cycle count went from 63,110 to 63,118 (the
gaps before the first brick starts). The plane interval (6,180) and the
layer-two segment time (216) did not change. The top's synthesis went from
58,117 to 59,347 cells (flops 13,471 to 13,472). A generic synthesis of the
two changed modules alone grows by 43 cells, so most of the difference is
in the mapping of the whole top.

The stream buffer's term (``tready`` falls while the buffer is full) passes
through the same slice and would reach the port two beats late. The buffer
never fills in any timing of the source that the search of "Mutant
survivors of the top bench", section Stream buffer, tried, so that term
never reaches the port. It was left as it is.

Runs
----

The bench run ``header_holds`` was added before the fix. Bench runs of the
top (Verilator, ``tb/run_bench.sh top``):

======================  ===================  ==================
Run                     Committed RTL        Fixed RTL
======================  ===================  ==================
ten earlier runs        pass                 pass
``header_holds``        15 errors            pass
======================  ===================  ==================

The first errors on the committed RTL:

::

   s_axis_tready high at cycle 1729 on a plane header held for a full ring, 366 cycles before plane 0 of the brick can be released
   s_axis_tready high at cycle 2218 on a held configuration or weights header, before the last weight read of the brick at edge 19600
   no status reply and no result beat at edge 2222 for the request accepted at edge 2220
   status request accepted at edge 76026 while the reply to the request of edge 76025 waits

On the fixed RTL the held headers were taken 3 cycles after the bench's
bound for the ring and for the last weight read, and the second request one
cycle after the first reply left. Every reply was loaded 2 edges after its
request, or just after a result row.

The sign-off function run (``signoff run signoff/dne_top.toml --only
design,bench,coverage,mutants -j 6``) passed design, bench, coverage and
mutants on the fixed RTL, with one new survivor: ``'header_next & ~accept'
stuck at 1`` in ``u_stream_in.ready_q``, which applies the between-packets
rule inside a packet, so payload beats are taken every other cycle with no
data wrong.

Every top run now also checks, from the ports, that a packet which writes no
stream words (weights, or beats dropped after a bad header) has
``s_axis_tready`` high in every cycle from 58 cycles after its header to its
last beat: the buffer can be full only until the input SRAM's first free
cycle, which comes within two layer-one segments of 28 cycles, and two edges
are allowed for the buffer count and the ``tready`` register. A run that
checks no such packet fails. With that mutant applied by hand every top run
fails; on the fixed RTL all eleven pass. On the RTL before the fix,
``weights_next_brick`` and ``layer_edges`` fail the check too, because the
slice had taken the next brick's weights header and held it for about
17,000 cycles. A second function run (``-j 4``) drew the same mutant and
caught it (``reset_min``). Of its mutants, 29 of 30 over all logic and 20
of 20 in control logic were caught; the one left is survivor 5 on the stream
buffer's fourth word. Plane packets are not covered by this check, since the ports
do not show when layer-one reads can fill the buffer.

Coverage of the top fell from 99.8% to 99.5% of lines and from 99.7% to
98.3% of branches (the second function run). Five of the six uncovered
points are the slice's skid register and its paths: the decoder now stalls
only while the stream buffer is full, which no run reaches, so the skid
register never fills. The sixth is the accumulator's overflow branch
(whether it was uncovered before was not read).
