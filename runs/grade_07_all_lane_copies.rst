Grade 07, gate copies of every lane balanced (trial, not kept)
==============================================================

Sign-off of the layout of record Grade 06 put the grade's thinnest hold at the fast corner on scan hops
between copies of the lanes' weight clock gates in lanes 2 and 3, not in lane 0::

  func hold fast  +0.0638  u_lane3.weight_1[13] -> u_lane2.weight_1[15]
  func hold fast  +0.0673  u_reset_pipe.rst_n_port -> u_lane0.row0[6]
  func hold fast  +0.0673  u_lane3.weight_2[6] -> u_lane3.weight_2[10]

This trial balanced the copies of all four lanes' weight clock gates, as Grade 04 does for lane 0, on
top of commit 08c75e1. The copies of lanes 2 and 3 came from 0.102 and 0.104 ns apart to 0.031 and
0.037 ns, and lane 1 stayed at 0.077 ns. Sign-off's ``slack`` check alone (``--only slack``) on both
layouts:

====================================  ========  ========
figure, sign-off                      grade 06  trial
====================================  ========  ========
setup at slow, func                   +0.4294   +0.3921
hold at fast, func                    +0.0638   +0.0667
hold at fast, shift                   +0.0637   +0.0667
lane 3 to lane 2 hop, hold at fast    +0.0638   +0.0788
====================================  ========  ========

The lane 2 and 3 hops gained 0.015 ns, but the worst hold moved to the reset pipeline's path into
``u_lane0.row0[6]`` and to ``scan_in[6]``, so the block gained 0.003 ns of hold for 0.037 ns of setup.
The trial was not kept, and the grade balances lane 0 only. A larger gain needs a larger hold margin in
the flow's repair, which reads about 0.02 ns above sign-off's fast corner at 0.88 of the capacitance.
