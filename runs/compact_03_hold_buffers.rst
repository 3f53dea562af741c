Compact 03: the hold buffers of the ECO stage
=============================================

The routed ECO stage of release 1.6 adds 1,136 hold buffers, and that of release 1.3 adds 1,170, against
4,058 (1.3) and 4,059 (1.6) registers. The flow's log said only that 82 endpoints (1.6) and 153 (1.3) were below
the repair target, so this record traces where the buffers went.

Run
---

``make compact-hold-trace`` and ``make hold-trace BUILD=build/lp FLOW_GRADE=lp`` ran in the clean clone of
record Sign-off 12 (9d3b7ff), with the Makefile, ``flow/hold_trace.tcl`` and ``scripts/hold_trace.py`` of
commit edbbbb8 copied in, on the databases that its ``make signoff`` had built. The
routed DEFs of both releases equal those of their sign-off records. Each trace reads the routed database
before the ECO (``13_detail_route``) and the one after it (``14_eco``), with the wires extracted as
``flow/eco.tcl`` extracts them, at the flow's two corners. ``scripts/hold_trace.py`` writes the summary,
``build/compact/reports/hold_trace/summary.rpt``. ``make compact-hold-trace-broken`` dropped one buffer
from a copy of the files, and the summary then failed as it must (``1135 added hold buffers found, the
log inserted 1136``).

Findings
--------

The ECO repairs hold up to its margin plus 0.02 ns, 0.11 ns for both releases.

===============================================  ============================  ============================
figure                                           release 1.3                   release 1.6
===============================================  ============================  ============================
endpoints below 0.11 ns before the ECO           153, worst +0.043 ns          82, worst +0.063 ns
  of them: output ports                          52                            20
  of them: scan inputs (SCD)                     32                            23
  of them: data inputs (D)                       20                            8
  of them: SRAM inputs                           49                            31
hold buffers added                               1,170                         1,136
  of them: sg13g2_buf_1                          1,148                         1,113
  of them: delay cells                           18                            21
chains of added buffers (1 / 2 / 3 / 4 long)     653 / 221 / 25 / 0            571 / 216 / 43 / 1
nets that the chains start on                    879                           812
pins that the added buffers drive                954                           903
  of them: scan inputs (SCD)                     462                           438
  of them: data inputs (D)                       254                           212
  of them below 0.11 ns before the ECO           129                           73
their hold slack before the ECO (ns): minimum,   0.043 / 0.126 / 0.142 /       0.063 / 0.125 / 0.144 /
quartiles and maximum                            0.153 / 0.220                 0.154 / 0.215
===============================================  ============================  ============================

The SRAM inputs below the target in 1.6 are 29 of the low ring stack (18 of ``u_ring_even_lo``, 11 of
``u_ring_odd_lo``) and two write-data bits of ``u_weight_hi``. The geometry table and ``u_weight_lo`` have
none. In 1.3 they were 33 of the low ring stack, 10 of ``u_weight_lo`` and 6 of the high ring stack.

The repair buffers about eleven times as many pins as there are endpoints below its target. Of the pins
that the added buffers drive, 73 of 903 in 1.6 and 129 of 954 in 1.3 had less than 0.11 ns before the
ECO. Half had more than 0.142 ns, and the most had 0.215 and 0.220 ns. So most of the buffers lengthen
paths that already met the target on the same extracted wires. Nearly half of them sit on scan inputs,
where the shift path from one flip-flop's output to the next one's SCD is short. The two releases show
the same pattern, so it comes with the flow's repair and not with the compact floorplan.

Cause
-----

By default the repair keeps slack in hand at ends that already meet its hold margin. Its own help says
so, and a setting turns this off (``tools/README.rst``, section Hold repair of the ECO stage). The ECO's
repair call was repeated by hand on the routed 1.6 database before the ECO, and nothing was written back:

- As in the flow, it gave the same 1,136 buffers and 105 resized cells.
- With the padding of met ends turned off, it gave 73 buffers and 10 resized cells. Hold was then 0.110
  ns at the target, on the same extracted wires, and setup was unchanged at +0.886 ns.

So about 1,060 of the 1,136 buffers are padding, not repair.

The released layouts keep their buffers. ``flow/eco.tcl`` is the ECO stage of releases 1.0, 1.2, 1.3 and
1.6, and 1.4 and 1.5 build on the layout of 1.3. Turning the padding off would change the layouts from 1.3
on, and each would need a new sign-off. The buffers cost
area and some power, which was not broken out, but no check fails on them. Sign-off passes both releases
with hold at fast of +0.120 ns (1.3) and +0.116 ns (1.6). The margin that sign-off would keep without the
padding was not measured.
