LP 01, first layout of release 1.3
==================================

The first layout of release 1.3 came after the review of its plan (design review, findings L1 to L7). It
built the 1.3 RTL, with the 13 new clock gates of ``eco/low_power.patch``, from synthesis to GDS in
``build/lp`` with the settings of grade lp at commit 2eba1e4: clock tree cells ``sg13g2_buf_2``, ``_4``
and ``_8`` without inverters, clusters driven by ``sg13g2_buf_4``, power recovery at global route with a
margin of 0.60 ns, and hold margins of 0.10 ns. The two ``report_power`` calls of that commit's global
route stage stopped it (STA-0103, several scenes) and were removed for this run. Sign-off's power check
then ran on the final layout (``make power-breakdown``).

::

  figures: power_mw=70.312
  eco: before setup 0.738 ns, hold 0.066 ns, 0 router violations, 0 antenna violations

=============  =====  =====
group (mW)     1.1    lp_01
=============  =====  =====
clock          14.57  15.99
sequential     23.74  20.45
combinational  8.50   8.49
macro          25.38  25.38
total          72.18  70.31
=============  =====  =====

The gates did what the plan expected: sequential power fell by 3.29 mW (plan: 3.8 mW of flip-flop
power), the packet unit from 5.07 to 3.01 mW, the resampler from 2.15 to 1.88 and each lane by about
0.28 mW. The clock network rose by 1.42 mW instead of falling. The builder took no cell smaller than
needed for its slew aim of 84 ps at the registers: it built the tree from 666 ``sg13g2_buf_16``, 242
``_8``, 94 ``_4``, 53 ``_2`` and 17 ``_1``, and a buffer draws about twice an inverter's internal power.
The tree's internal power doubled (5.49 to 10.75 mW) while its switching power fell (8.86 to 5.07 mW).

The hold margin of 0.10 ns at the clock tree and global route added about 1,000 hold buffers (1,266
against 223 in 1.1, 0.35 mW), and the routed ECO stage still found +0.066 ns on the extracted wires
before it repaired to +0.150 ns. The margins before routing bought nothing at the routed layout.

Fix in the next run: the tree names ``sg13g2_inv_2``, ``_4`` and ``_8`` and aims at a slew of 0.15 ns at
the slow corner, and the hold margins before routing go back to 0.08 ns, with the routed ECO repairing
below 0.09 ns as review finding L1 asks. A trial of the clock tree stage alone, from the placed
database, compared four trees by ``report_power`` at the slow corner on placement estimates: the
builder's own 9.61 mW, inverters 10.3 mW, inverters with the 0.15 ns aim 8.92 mW, buffers with that aim
11.3 mW, and the builder's own cells with that aim 9.35 mW.
