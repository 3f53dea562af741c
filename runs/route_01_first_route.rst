Route 01: global route, detailed route and the routed ECO
==========================================================

This run took the balanced clock tree (record Clock tree 01) through global routing, antenna repair,
filling, detailed routing, the routed ECO and the final views, with ``make gds image-routed clock`` on 8
threads. The whole chain from the clock tree to the GDS took about half a minute. Sign-off's own timing
and layout checks then ran on the final DEF (``--only slack,electrical,clocks`` and ``--only layout``).

The run used the routing scripts of commit d698bb1.

Global route
------------

Signals route on Metal2 to Metal5 and reach the cells' pins on Metal1. The capacity adjustments are 0.65
on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. The first routes overflowed on 182 tracks, and
the extra rounds cleared them all::

    Total          1643930        236150           14.36%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (2750.4, 576.0) (2779.2, 604.8) um: 91% of what detailed routing can fill

Setup read +0.682 ns on the global routes and hold -0.092 ns (SRAM data inputs at the fast corner). One
round of design and timing repair mended hold (135 hold buffers, +0.090 ns) and left setup as it was.
No antenna violation remained for the diode repair.

Detailed route
--------------

The rows were filled with ``sg13g2_fill_*`` cells alone, since the kit's decap cells break its Metal1
spacing rule, and then routed. The router left no violation and no antenna violation (it bridged 58
nets on its own). Wire length is 1.70 m, with no wire on Metal1 or TopMetal1.

Routed ECO
----------

``flow/eco.tcl`` extracts the routed database and repairs it when setup misses 0, hold misses 0.03 ns,
or the router or the antenna check reports a fault. On this layout hold at the fast corner read
0.025 ns::

    eco: before setup 0.634 ns, hold 0.025 ns, 0 router violations, 0 antenna violations
    eco: 14 nets rerouted
    eco: after setup 0.634 ns, hold 0.105 ns, 0 router violations, 0 antenna violations

The ECO took out the fill, repaired hold with a margin of 0.05 ns on the extracted wires, placed the new
cells, destroyed the wires of the 14 nets whose pins changed and routed them again, then filled again.
An earlier pass of the same chain, without the design repair at global route, met its 0.035 ns of hold
and left the database unchanged, as it must.

Results
-------

==================================  ==============  ============  ==============  ===============
Figure                              clock tree      global route  after ECO       sign-off
                                    (placement)     (repaired)    (extracted)     (func, extracted)
==================================  ==============  ============  ==============  ===============
setup WNS at slow (ns)              +0.360          +0.682        +0.634          +0.771
setup TNS (ns)                      0.000           0.000         0.000           0.000
hold WNS, worst corner (ns)         +0.081          +0.090        +0.105          +0.086
overflow                            n/a             0             n/a             n/a
router violations                   n/a             n/a           0               0
standard-cell area (um2)            584,252         585,552       588,758         588,758
==================================  ==============  ============  ==============  ===============

The flow's figures include the ``scan_en`` paths into the scan enables, which the flow times at the
functional clock. They are the worst setup paths of the flow (+0.634 ns into ``u_ring.odd_hi_q[*]``
SCE) and do not exist in sign-off's ``func`` mode. Sign-off's slack, electrical and clocks checks passed
in both modes at every corner. Its layout checks passed too: static IR drop reads 0.10% (1.24 mV) with
VDD and VSS fed at their TopMetal1 pins, against the specification's 3%, at 72.1 mW on the sustained
workload.

What was not checked here
-------------------------

DRC and LVS of the GDS were left to the whole sign-off run, which has its own record.
