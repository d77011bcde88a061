Mutant bench: the decoder as Yosys reads it
===========================================

The first sign-off run of the top's mutants stopped before drawing a mutant,
because the workload failed with no mutant on, on the RTL as Yosys reads
it, although the same bench passed on the RTL in Verilator:

::

   error run: with no mutant on, run test=workload of dne_top_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL, after: mismatch cycle 19527:
   output 2 is user 0 last 0 data 01a3033cff28fe6f, expected result last 0
   data 081303b8f1c002c1

Each top module was then read by Yosys alone and put back into the RTL bench
in place of its source. Every module passed except the packet decoder. A
bench that ran the RTL decoder and the Yosys decoder side by side showed
that the Yosys version wrote only the first 64 bits of each assembled
stream word:

::

   0d00fb1547f7a030deeff902e504f1c3112bf8d4f0290c15f6b834e730d4fb25  RTL
   0d00fb1547f7a03000000000000000000000000000000000f6b834e730d4fb25  Yosys

The assembly register was written through an indexed part-select with a
computed offset (``assembly[64 * beat[1:0] +: 64]``). Writing the offset as
a concatenation did not help, so the write became a case statement on the
beat number. With that change the Yosys decoder passed the workload, and the
next mutant run passed (4 survivors of 50). The flow synthesizes with the
same reader, so the netlist would probably have carried the fault as well.
That was not checked on a netlist.
