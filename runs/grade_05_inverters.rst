Grade 05, operand rebuild through inverters and SRAMs fed ahead of the taps
===========================================================================

Three findings of the grade's review went into one run (before commit 9a3a1c5):

- G3: the operand rebuild now follows inverters as well as buffers. Loads that took the inverted value hang
  on one new ``inv_4``, and the loads of each polarity are grouped behind ``buf_4`` cells where the
  register would drive more than eight. It rebuilt 222 trees where Grade 03 rebuilt 27, the lane 1 segment
  product among them.
- G5: each SRAM buffer joins the trunk ahead of its tap buffer, one buffer earlier, so that every macro can
  reach the lead with delay buffers, where the rings on tap 2 had stayed late.
- G1: the grade's routed ECO keeps the flow's hold margin of 0.08 ns instead of 0.03 ns.

========================  =========  =========
figure (flow, extracted)  grade 04   grade 05
========================  =========  =========
setup at slow             +0.302     +0.293
register to register      +0.302     +0.326
ring read                 +0.323     +0.293
geometry read             +0.439     +0.408
SRAM inputs, setup        +2.024     +2.160
hold at fast              +0.079     +0.081
SRAM lead at slow, ns     0.76-0.85  0.75-0.86
standard cells, final     37,775     37,951
========================  =========  =========

The operand paths gained 0.024 ns and left the ring reads as the binding class. With every macro fed ahead
of its tap, delay buffers set each macro to its target within 0.03 ns at the clock tree stage, but the
target itself, 0.80 ns, gives the rings no more than it did. The SRAM inputs kept 2.16 ns of setup. The
routed ECO found hold at +0.081 ns and nothing to repair. Sign-off was not run on this layout. The run
decided to raise the lead.
