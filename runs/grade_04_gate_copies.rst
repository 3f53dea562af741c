Grade 04, gate copies balanced after the taps
=============================================

Finding G2 of the grade's review showed the copies of lane 0's weight clock gate 0.112 ns apart at slow on
the routed layout of record Grade 03, though the clock tree stage had left them 0.033 ns apart. The tap
balancing that followed had padded the four taps that hold the copies by different amounts. This run
balances the copies after the taps (commit 2f035bd). The taps now leave them 0.027 ns apart, so no copy
needs a delay buffer, and the routed means stay close:

=============================  =========  =========  =========  =========
copy of u_lane0.u_weight_gate  registers  grade 03   grade 04   grade 04
                                          slow       slow       fast
=============================  =========  =========  =========  =========
``u_cell``                     155        2.645      2.528      1.093
``u_cell_tap4``                146        2.602      2.544      1.102
``u_cell_tap2``                37         2.546      2.522      1.095
``u_cell_tap0``                21         2.658      2.500      1.073
spread                                    0.112      0.044      0.029
=============================  =========  =========  =========  =========

The spread at the fast corner was 0.039 ns in Grade 03. Register means in ns, from the final layout with
the flow's extraction.

===========================  ========  ========
figure (flow, extracted)     grade 03  grade 04
===========================  ========  ========
setup at slow                +0.284    +0.302
hold at slow                 +0.119    +0.152
hold at fast                 +0.067    +0.079
lane 0 weight_2 to weight_3  +0.145    +0.130
register skew at slow        0.211     0.144
port register skew at slow   0.150     0.093
===========================  ========  ========

Hold from ``weight_2`` to ``weight_3`` in lane 0 is the flow's figure for the data pins. Sign-off's figure
of +0.066 ns in release 1.1 was on the scan hop of the same pair. The worst setup path is still the lane 1
segment product of Grade 03. Sign-off was not run on this layout alone; a clean ``make signoff`` at this
commit was started and stopped when the next two runs replaced the layout.
