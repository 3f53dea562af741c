LP 06, row-term gates after reset
=================================

The project's four-state check of the LP 04 netlist failed, and so did the locked testbench run in four
states on that netlist (``make lp-netlist-bench``, new in this run). Both pass on the 1.1 netlist.

::

  xcheck: unknown control output after reset at 217000: tready=1 tvalid=0 tuser=0 tlast=0 busy=x error=x
  xcheck: FAIL, 99979 cycles with an unknown control output
  [1493] ERROR small output beat 256 (view 1 row 0 group 0): got 1 0 xxxxxxxxxxxxxxxx, expected 1 0 4e924d351768171e

Two data-driven gates held registers without a reset value unknown, as review finding L5 had worked
out. The gate of the packet unit's tilt product opened when the product was not zero, and the product
starts unknown, so the tilt check and with it ``status_busy`` stayed unknown. The plan keeps the tilt
registers as they are (finding L3), so that gate went. A probe of the lane's row-term gate showed the
second case:

::

  probe 8 rst=1 gate=0 gclk=0 tvsq=0 tvsq_q=0 vpo_q0=x
  probe 9 rst=1 gate=x gclk=x tvsq=0 tvsq_q=0 vpo_q0=x

The gate opens during reset, but a reset of four cycles ends before the squares behind the row term are
known, so ``vsq_plus_one_q`` was still unknown when the reset ended, and its comparison kept the gate
unknown from then on. With the lanes' changes taken out of a copy of the patch, the run passed, and with
the resampler's, packet unit's or output buffer's taken out it still failed. Each row-term gate, in the
lanes and the resampler, now also opens in the first three ``advance`` cycles after reset, counted by a
two-bit register with a reset. A register of 1.1 loaded in those cycles too, so each gated register
keeps the next state of 1.1. The ten new flip-flops make 4,058 in all, and the chains 507 and 508 long.

The trial of LP 05 had also shown that power recovery spends 0.28 ns of setup for 0.05 mW, so this run
leaves it out, with the load and slew repair that only followed it.

::

  BENCH PASS                          (make lp-netlist-bench, +test=small and +test=tilt)
  xcheck: PASS, no control output unknown after reset
  figures: power_mw=66.538
  PASS  electrical   19 of 19 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=8.333 setup_slack_ns=0.83734 hold_slack_ns=0.11953

=============  =====  =====  =====
group (mW)     1.1    lp_04  lp_06
=============  =====  =====  =====
clock          14.57  11.49  11.92
sequential     23.74  20.45  20.63
combinational  8.50   8.56   8.60
macro          25.38  25.37  25.38
total          72.18  65.87  66.54
=============  =====  =====  =====

==============  =====  =====  =====
unit (mW)       1.1    lp_04  lp_06
==============  =====  =====  =====
packet          5.07   3.02   3.16
Parker          0.28   0.26   0.28
ring logic      1.29   1.29   1.25
resampler       2.15   1.90   1.93
lane 0          5.08   4.80   4.80
lane 1          5.12   4.83   4.79
lane 2          5.08   4.84   4.87
lane 3          5.13   4.85   4.86
output buffer   1.19   1.14   1.15
clock tree      14.35  11.24  11.68
hold buffers    0.12   0.40   0.43
repair buffers  1.75   1.74   1.78
port buffers    0.14   0.12   0.11
SRAMs (seven)   25.38  25.37  25.38
==============  =====  =====  =====

The tilt product back on its old gate costs the packet unit 0.14 mW, and the tree of this layout draws
0.44 mW more than that of LP 04. The worst setup path is a ring read again (``u_ring_even_hi`` to
``even_hi_q[22]``, +0.837 ns), and the worst hold at the fast corner a scan hop
(``u_packet.skid_data[46]`` to ``u_packet.cfg_v0[11]``, +0.120 ns). This is the layout of commit 478c765,
and the clean build of release 1.3 at 09a2a0e (record Sign-off 07) gave the same DEF byte for byte. The
trials of the tilt gate and the bisection of the four-state failure ran on scratch copies of the patch,
which are not committed.
