Clock tree 01: trunk, taps and balancing
=========================================

These runs built the clock tree on the placed database of ``make place`` (record Placement 02) and decided
the structure that ``flow/clock_tree.tcl`` now builds. All figures are at the slow corner with 5% derates
and placement parasitics, in the flow's own mode (``scan_en`` free), unless a line says otherwise. Latency
and skew come from ``flow/clock_reports.tcl`` (``make clock``), which reads the late rising arrival at
every register clock pin and every SRAM clock pin.

The runs used the placed database of commit f94c112. The clock tree scripts in their final form,
which built the balanced tree, are those of commit d698bb1; the earlier trials were never committed.

Stock tree
----------

A trial of the tree builder on the whole clock net, with clusters of eight and no other setting, gave
799 buffers, eleven levels and a spread of 0.71 ns over the registers::

    [INFO CTS-0901]  Latency 1338.9 - 2051.5 ps, skew 712.6 ps, largest slew at a register 83.8 ps

All 21 clock gates sit near the middle of the strip, between x = 1,330 and 1,890 um, while their
registers spread over up to 1,840 um (``u_lane0.u_weight_gate`` drives 361 registers from x = 370 to
2,210 um). Each gated tree therefore crossed half the strip behind its gate and could not be balanced
against the short free branches. The SRAM clock pins landed wherever the builder put them, from 0.63 ns
(``u_weight_lo`` B_CLK) to about 1.4 ns.

Own trunk, unbalanced
---------------------

The script now takes every sink off the clock port and builds a trunk of ``sg13g2_buf_8`` cells, at most
440 um apart, from the pin on the west edge to the middle of the strip, halfway between the macro rows
(y = 429 um). There it splits into a balanced binary tree of eight taps, 428 um apart, so every tap has the
same buffers and wire from the pin. Each free register and each clock gate joins the tap of its own eighth.
A clock gate whose registers spread over several eighths is copied once for every eighth that holds at
least 16 of them (45 gates from 21), each copy at the middle of its registers, so that no gated tree is
wider than a tap. The tree builder then fills in only the gated nets and the tap nets, in that order, so
that each tap's tree counts the delay behind its gates.

With the taps left as built, the registers spread over 0.38 ns, because the taps' trees differ in depth
(0.67 to 1.03 ns from tap to register). The SRAM pins, first hung on one buffer per tap, were balanced by
the builder against the registers and so were not clocked ahead of them.

Balanced taps and early SRAMs
-----------------------------

Two steps followed, both in the same script:

* Each tap but the latest gets delay buffers behind its tap buffer until its register mean is nearest the
  latest tap's, each buffer sized from ``sg13g2_buf_1`` to ``sg13g2_buf_16`` for the best fit.
* Each SRAM gets its own ``sg13g2_buf_8`` beside its clock pins, joined to its tap only after the tree is
  built, so that the builder does not balance it. Delay buffers then bring each macro to 0.30 ns ahead of
  the register mean. The ring's read data arrive about 0.6 ns before the capture edge, and every SRAM
  input needs a long hold, so both gain from the earlier macro clock.

Setup and hold were then repaired at both corners with a hold margin of 0.08 ns, and the design was
placed again. The setup misses before repair were all ``scan_en`` into the gates' test inputs, which the
flow times at the functional clock because ``scan_en`` is left free there; in ``func`` it is held at 0 and
in ``shift`` the clock is 40 ns.

Results
-------

============================================  =============  ===============  ===============
Figure                                        stock builder  own, unbalanced  own, balanced
============================================  =============  ===============  ===============
clock buffers                                 799            192              220
register latency at slow (ns)                 1.34 to 2.05   2.27 to 2.66     2.56 to 2.71
register skew at slow (ns)                    0.713          0.383            0.149
register skew at fast (ns)                    not measured   0.171            0.072
SRAM pins from the register mean, slow (ns)   not measured   -0.72 to 0.00    -0.31 to -0.28
setup WNS before repair (ns)                  +0.468         -0.862           -0.832
hold WNS before repair (ns)                   -0.040         -0.627           -0.280
setup WNS after repair (ns)                   not run        not run          +0.360
hold WNS after repair (ns)                    not run        not run          +0.081
============================================  =============  ===============  ===============

The stock builder's setup figure is better before repair only because its gates see the clock early
through their long gated trees; its register skew of 0.71 ns would have to be paid for in hold buffers.

Enable reach (row R7 of the design review)
------------------------------------------

``flow/clock_reports.tcl`` times every path from ``u_outbuf.ready_q`` (``advance``) to the 45 clock gate
enables and 14 SRAM enables at the slow corner with OCV and the built tree. No path has negative slack::

    u_lane0.u_weight_gate.u_cell/GATE                                 696.3      1.413
    u_lane0.u_weight_gate.u_cell_tap1/GATE                           1442.0      1.538
    u_lane0.u_sample_gate.u_cell_tap1/GATE                            996.0      1.570
    endpoints 58, worst slack 1.413 ns

On the routed layout, with extracted parasitics, the worst of these paths has 3.515 ns of slack
(``build/flow/reports/15_final_advance_reach.rpt``). The placement estimate prices the long enable wires
far higher than the extraction reads them.

What was not checked here
-------------------------

The tree has no clock-path slew limit in the constraints, so none is measured by the project. The
copies of the clock gates change the netlist, and the equivalence of the routed netlist with the RTL is
left to sign-off's equivalence checks.
