Grade 06, SRAM lead of 0.90 ns
==============================

Record Grade 05 left the ring reads binding at +0.293 ns with 2.16 ns of setup spare at the SRAM inputs,
and the read slack follows the lead one for one. This run raised the grade's SRAM lead from 0.80 to
0.90 ns (commit 9a3a1c5), which should put the reads about 0.1 ns above the register-to-register class
and leave about 2.0 ns at the inputs.

::

  clock_tree: u_ring.u_ring_odd_hi.u_macro, 1 delay buffers, 1.778 ns against 1.765
  clock_tree: u_geometry.u_macro, 1 delay buffers, 1.758 ns against 1.765
  clock_tree: 222 operand fanouts rebuilt
  eco: before setup 0.415 ns, hold 0.086 ns, 0 router violations, 0 antenna violations

========================  =========  =========  ============
figure (flow, extracted)  grade 05   grade 06   1.1 at 8.333
========================  =========  =========  ============
setup at slow             +0.293     +0.415     +0.987
register to register      +0.326     +0.456     +1.086
ring read                 +0.293     +0.415     +0.995
geometry read             +0.408     +0.526     +0.987
weight read               +1.222     +1.352     +2.048
SRAM inputs, setup        +2.160     +1.849     +2.815
row-position add          +0.867     +0.840     +1.977
input ports               +0.999     +0.993     +1.889
hold at slow              +0.133     +0.162     +0.125
hold at fast              +0.081     +0.086     +0.072
SRAM lead at slow, ns     0.75-0.86  0.86-0.91  0.29-0.33
SRAM lead at fast, ns     0.33-0.38  0.38-0.40  0.13-0.15
========================  =========  =========  ============

The reads gained 0.12 ns for the 0.10 ns of lead, and the SRAM inputs lost 0.31 ns, more than the lead,
because placement and repair differ from run to run. Register to register also gained 0.13 ns from a
different placement after the same repair. The worst setup path is now a ring read,
``u_ring.u_ring_odd_hi.u_macro`` to ``u_ring.odd_hi_q[11]``, at +0.415 ns, and the worst hold at the fast
corner is ``u_packet.write_data[23]`` into ``u_ring_even_lo`` ``B_DIN[23]``, at +0.086 ns. The register
means of the four copies of lane 0's weight clock gate lie 0.040 ns apart at slow (2.532 to 2.572 ns)
and 0.025 ns at fast (1.084 to 1.109 ns).

This is the layout of release 1.2. Its sign-off figures, power and IR drop are in record Sign-off 06,
from a clean build at the same commit.
