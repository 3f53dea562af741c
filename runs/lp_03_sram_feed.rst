LP 03, SRAM buffers ahead of the taps
=====================================

Record LP 02 found nine loads on the net of tap 2. In this run the SRAM buffers of grade lp join the
trunk ahead of their tap buffer, one buffer earlier, and delay buffers bring each SRAM back to its lead
of 0.30 ns. The RTL is that of commit 00b2fc9; the settings are those of 00b2fc9 without the load
and slew repair after power recovery, which this run led to.

::

  figures: power_mw=65.851
  FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer7108/Y 307.7 fF (at most 300)
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=8.333 setup_slack_ns=0.63699 hold_slack_ns=0.12177

The fanout miss is gone, and power moved by 0.06 mW. A repair buffer now drives 307.7 fF at the slow
corner, where its limit is 300 fF. The flow's own repair passed it: sign-off reads the slow corner's
wires 12% heavier than the flow's extraction, and power recovery, which runs after the load repair at
global route, sizes cells down to ones with smaller load limits. The worst setup path moved to the tilt
check of the packet unit (``u_packet.in_data[1]`` to ``tilt_ok_q``, +0.637 ns), and hold at fast is
+0.122 ns (``u_lane2.token_u_q[23]`` to ``u_lane1.token_u_q[22]``, a scan hop).

Fix: after power recovery, grade lp repairs load and slew again with 15% of each limit in hand, before
the hold repair.
