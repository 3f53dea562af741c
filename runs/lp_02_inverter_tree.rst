LP 02, clock tree of inverters
==============================

Record LP 01 left the clock network 1.42 mW above release 1.1, because the builder drew the tree from
buffers. This run named ``sg13g2_inv_2``, ``_4`` and ``_8`` with a slew aim of 0.15 ns at the slow
corner (``-buf_list``, ``-max_slew``), and put the hold margins before routing back to 0.08 ns. It ran
with the RTL of commit 00b2fc9 and settings between 2eba1e4 and 00b2fc9 (SRAM buffers still joined at the
taps); 00b2fc9 holds them with the fixes of records LP 03 and LP 04.

::

  [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 150.0 ps at the registers
  figures: power_mw=65.792
  FAIL  electrical   13 of 19 items passed
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_tap_2/X 9 (at most 8)
  PASS  slack        30 of 30 items passed
  figures: period_ns=8.333 setup_slack_ns=0.71684 hold_slack_ns=0.12305

=============  =====  =====  =====
group (mW)     1.1    lp_01  lp_02
=============  =====  =====  =====
clock          14.57  15.99  11.46
sequential     23.74  20.45  20.45
combinational  8.50   8.49   8.50
macro          25.38  25.38  25.37
total          72.18  70.31  65.79
=============  =====  =====  =====

The builder still sizes each driver by its load, and it stays within the inverter family: the tree has
750 ``sg13g2_inv_16``, 31 ``_8``, 32 ``_4`` and 128 ``_2``, and no ``sg13g2_buf_16``. The tree's cells
draw 11.21 mW, against 14.35 mW in release 1.1 and 15.82 mW in LP 01. The typical clock pin slew is
84.5 ps, against sign-off's limit of 150 ps, and the clock latency 2.56 ns.

Setup at slow is +0.717 ns (``u_lane1.u_rsqrt.u_segment.product[3]`` into the lane's combining
multiplier) and hold at fast +0.123 ns (a scan hop, ``u_resampler.token_u[3]`` to
``u_packet.cfg_u_offset3[2]``), both within the release's bounds of +0.30 and +0.066 ns.

The electrical check failed on one clock net: the SRAM buffer of tap 2 joined the tap net after the
tree was built and made nine loads, one over the library's fanout limit. The smaller tree leaves eight
loads on that tap. Fix: the SRAM buffers join ahead of the tap buffer, as in the 140 MHz grade
(``macro_feed branch``), and their delay buffers keep the lead of 0.30 ns.
