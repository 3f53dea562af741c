LP 04, layout of release 1.3
============================

With load and slew repaired after power recovery (record LP 03), this is the layout that commit 00b2fc9
builds. Sign-off's timing, clock, electrical, constraint and frozen checks passed on it, and its power
check read 65.87 mW, under the goal of 67.5 mW.

::

  figures: power_mw=65.867
  PASS  frozen       4 of 4 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  figures: period_ns=8.333 setup_slack_ns=0.61833 hold_slack_ns=0.12027

==============  =====  =====  =====  =====  =====
unit (mW)       1.1    lp_01  lp_02  lp_03  lp_04
==============  =====  =====  =====  =====  =====
packet          5.07   3.01   3.01   3.01   3.02
Parker          0.28   0.27   0.26   0.26   0.26
ring logic      1.29   1.27   1.29   1.29   1.29
resampler       2.15   1.88   1.90   1.89   1.90
lane 0          5.08   4.80   4.81   4.80   4.80
lane 1          5.12   4.82   4.83   4.83   4.83
lane 2          5.08   4.82   4.84   4.84   4.84
lane 3          5.13   4.85   4.86   4.85   4.85
output buffer   1.19   1.14   1.14   1.14   1.14
clock tree      14.35  15.82  11.21  11.23  11.24
hold buffers    0.12   0.35   0.39   0.40   0.40
repair buffers  1.75   1.74   1.69   1.73   1.74
port buffers    0.14   0.11   0.12   0.12   0.12
SRAMs (seven)   25.38  25.38  25.38  25.37  25.37
total           72.18  70.31  65.79  65.85  65.87
==============  =====  =====  =====  =====  =====

The units' rows hold their logic and registers, and the clock tree row the tree's buffers, inverters
and gate copies (``scripts/power_breakdown.py``). Sign-off's clock group adds the original clock gates:
11.49 mW against 14.57 mW in release 1.1.

=========================  ============================================  =====================================================
figure                     1.1 (Sign-off 05)                             lp_04
=========================  ============================================  =====================================================
setup at slow              +0.999, ring read ``u_ring_odd_hi`` to        +0.618, ``u_packet.in_data[1]`` to ``tilt_ok_q``
                           ``odd_hi_q``
hold at fast               +0.066, ``u_lane0.weight_2[0]`` to            +0.120, ``u_packet.packet_u[12]`` to
                           ``weight_3[3]`` (scan hop)                    ``cfg_tilt_offset[11]`` (scan hop)
clock latency, slow        2.627 ns                                      2.572 ns
clock pin slew, typical    40 ps                                         85.1 ps (limit 150 ps)
port register skew         0.123 ns                                      0.151 ns
=========================  ============================================  =====================================================
