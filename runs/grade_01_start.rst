Grade 01, release 1.1 at 7.142 ns
=================================

The 140 MHz grade starts from the routed layout of release 1.1 timed at the grade's period. ``make
margins-1.1-at-140`` reads ``build/eco/final/tabby_pwu.odb`` twice with ``flow/margins.tcl``, at 8.333 and
at 7.142 ns, with the flow's nominal extraction, the flow constraints (``scan_en`` free) and OCV. It gives
the worst setup slack at the slow corner and the worst hold slack at the fast corner of each path class of
the specification's margins table. The period takes 1.191 ns from every setup class and leaves hold as it
was.

======================  ==============  ==============  =========
class                   setup 8.333 ns  setup 7.142 ns  hold fast
======================  ==============  ==============  =========
register to register    +1.086          -0.105          +0.093
ring read               +0.995          -0.196          +2.130
weight read             +2.048          +0.857          +1.654
geometry read           +0.987          -0.204          +2.125
SRAM inputs             +2.815          +1.624          +0.072
``advance`` to enables  +2.815          +1.624          +0.362
row-position add        +1.977          +0.786          +0.233
input ports             +1.889          +0.698          +0.095
output ports            +3.565          +2.374          +0.096
status outputs          +2.330          +1.139          +0.366
``scan_en``             +1.348          +0.157          +0.150
======================  ==============  ==============  =========

At 7.142 ns, 166 endpoints fail, all of them in three places: the 128 ring capture registers
(``u_ring.*_q``), the 32 Parker reciprocal registers loaded from the geometry table, and six multiplier
product bits. The worst three paths:

::

  u_geometry.u_macro/A_CLK -> u_parker.rise_reciprocal[5]/D      -0.204  (A_DOUT 6.784 ns, 5 delay buffers ahead of the macro)
  u_ring.u_ring_even_hi.u_macro -> u_ring.even_hi_q[8]/D         -0.196
  u_parker.rise_reciprocal[4] -> u_parker.u_rise.low_product[23] -0.105  (1.5 ns in inv_1 and buf_1 ahead of the multiplier)

The SRAM reads miss by the lead that they lack: their slack is the lead less 0.50 ns, and the macros sit
five delay buffers behind their taps only to hold the 1.1 lead of 0.30 ns. The SRAM inputs keep 1.62 ns of
setup, so the lead can grow by about a nanosecond. The Parker path spends a third of its delay in a chain
of the smallest buffers and inverters that placement put on a reciprocal bit with 19 loads. These decided
the plan of the grade: a larger SRAM lead and rebuilt operand fanouts (specification, section Speed grade
of 140 MHz).

The figures come from ``flow/margins.tcl`` at commit 9a3a1c5 on the 1.1 layout, which is byte for byte
that of record Sign-off 05. The class list was widened after the plan's review (findings G6 and G7), and
the figures above are from the widened list. Not run here: sign-off on the 1.1 layout at 7.142 ns.
