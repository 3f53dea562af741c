Grade 02, first layout at 7.142 ns
==================================

The first build of the grade (``make grade-gds``, 8 threads) synthesized the patched RTL at 7.142 ns and
ran the stage scripts with the grade's first settings: an SRAM lead of 0.80 ns and the copies of lane 0's
weight clock gate padded to equal register means before the taps were balanced. There was no operand
rebuild yet. The build took 50 s from synthesis to GDS.

Synthesis at 7.142 ns gave 32,092 cells with 4,048 registers (32,000 at 8.333 ns), and estimated the
clock missed by 0.02 ns at the geometry read. Global placement started at 51.81% utilisation. The SRAMs
needed no delay buffers to reach the lead: every macro buffer on its tap gave 0.76 to 0.84 ns at slow, the
most that the tree offers from there. Routing ended with no overflow, no router violation and no antenna
violation, and the routed ECO found nothing to repair.

========================  ===============  ============
figure (flow, extracted)  1.1 at 7.142 ns  grade 02
========================  ===============  ============
setup at slow             -0.204           +0.300
hold at slow              +0.125           +0.120
hold at fast              +0.072           +0.068
ring read                 -0.196           +0.320
geometry read             -0.204           +0.380
SRAM inputs, setup        +1.624           +1.672
SRAM lead at slow, ns     0.29 to 0.33     0.76 to 0.84
standard cells, final     37,669           37,786
========================  ===============  ============

Sign-off ran on this layout (``signoff run signoff/tabby_pwu_140.toml``, before commit 2f035bd). Every
check that finished passed, among them slack in both modes at every corner, clocks, electrical, equiv,
rtl, gatesim, LVS and frozen against the 1.1 DEF. Its worst figures::

  func setup slow  +0.2385  u_lane1.u_rsqrt.u_segment.product[1] -> u_lane1.u_combine.low_product[23]
  func setup slow  +0.2816  u_parker.beta[10] -> u_parker.u_rise.low_product[23]
  func hold fast   +0.0596  u_lane2.token_u_q[20] -> u_lane0.vsq_plus_one_q[10]
  shift setup slow +18.44

Power and IR did not run: the configuration still gave the workload at the bench's default period of
8.333 ns, which sign-off refuses at 7.142 ns. The configuration now passes ``+period_ns=7.142`` to the
workload. DRC was stopped before it ended, since later layouts replaced this one.

The run decided that the grade closes without an RTL change, and that the worst setup paths are now
multiplier operands with chains of small buffers and inverters, 0.06 ns worse at sign-off's RC corner than
in the flow. Hold at the fast corner was thinner than in 1.1.
