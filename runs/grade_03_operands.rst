Grade 03, operand fanouts rebuilt through buffers
=================================================

Record Grade 01 found a Parker reciprocal bit driving its 19 loads through a chain of ``inv_1`` and
``buf_1`` (1.5 ns), and record Grade 02 left multiplier operands as the worst paths. This run added the
operand rebuild to the clock tree stage, ahead of timing repair (commit 0fbeedf). For each register that
the grade names (Parker reciprocals, difference and beta, the lanes' fraction, interpolated sample,
segment product and magnitude) with at least 12 loads behind two or more levels of buffers, the buffers
were removed, the register took ``sdfrbpq_2``, and the loads were split into groups of at most eight,
each behind one ``buf_4``. It rebuilt 27 trees, among them every reciprocal bit that Grade 01 listed::

  clock_tree: operand u_parker.rise_reciprocal[3], 17 loads, 6 buffers in 3 levels replaced by 3
  clock_tree: operand u_parker.rise_reciprocal[4], 19 loads, 3 buffers in 2 levels replaced by 4
  clock_tree: 27 operand fanouts rebuilt

========================  ========  ========
figure (flow, extracted)  grade 02  grade 03
========================  ========  ========
setup at slow             +0.300    +0.284
register to register      +0.300    +0.284
ring read                 +0.320    +0.323
SRAM inputs, setup        +1.672    +2.003
hold at fast              +0.068    +0.067
standard cells, final     37,786    37,813
========================  ========  ========

The worst path stayed where it was, from ``u_lane1.u_rsqrt.u_segment.product[1]`` to
``u_lane1.u_combine.low_product[23]``, whose 25 loads hang behind one buffer and three inverters, which
the rule did not follow. The later repairs sized 58 of the 83 new ``buf_4`` down to ``buf_1`` and every
rebuilt register back to ``sdfrbpq_1``, where the slack allowed it.

This layout is the one that the plan's review timed (design review, section Review of the 140 MHz grade).
Its findings G1, G2, G3 and G5 decided the next three runs. Sign-off was not run on this layout.
